ECO run 3: clock loads behind routed detours
============================================

A trial of the ECO stage on release 1.6's routing (commit 27ac091): before
its first repair the stage moves the clock loads that a routed detour makes
late onto a net of their own tree in their own band, pads the clock gate
nets whose registers come early, gives every data input the tester's early
arrival, and pads in its second round the endpoints within 0.05 ns of a
hold miss too. The build of commit 0ac0040 was signed off. It is not the
release: it passes port register skew on the core and test clocks, where
release 1.6 failed, but fails setup in ``hd`` and ``sd``, which release 1.6
passed, and misses hold by more. The flow at the commit of this record runs
release 1.6's ECO stage (d2453ff); ``flow/guntur_frc/clock_detours.tcl``
stays in the tree and is sourced only at 0ac0040.

Diagnosis on release 1.6
------------------------

On release 1.6's ECO database with its extraction, 22 clock nets put more
than 0.2 ns of wire delay on a load at the slow corner, and every late tail
of the trees sat behind one of them:

.. list-table::
   :header-rows: 1

   * - Net
     - Between pins
     - Routed
     - Delay to the late loads
   * - ``clknet_5_13__leaf_clk_cap_regs`` (capture lanes of front ends 2, 3)
     - 1,369 um
     - 4,172 um
     - 0.76 ns, 1.44 ns of slew
   * - ``clknet_4_5__leaf_u_core_stat_crossing.src_gclk``
     - 499 um
     - 2,765 um
     - 0.62 ns
   * - ``clknet_5_7_0_clk_core_regs`` (R channel's port registers)
     - 602 um
     - 2,380 um
     - 0.53 ns, 1.0 ns of slew
   * - ``delaynet_2_vo_hd_clk``
     - 257 um
     - 2,094 um
     - 0.42 ns, 0.8 ns of slew

(Half perimeter of the pins, routed length from the database, delay and slew
from the flow's extraction at the slow corner.) The SRAM rows block Metal1
to Metal4 and Metal5 runs east to west, so a net crosses a row only in the
80 um channel between its two macros or past the row's ends. These nets
found no room in the channel of the staging row and ran round its east end.
``delaynet_2_vo_hd_clk`` runs from (929, 1109) east along Metal5 to x = 1814,
north past the end of staging bank 1 and back west to (1032, 1261).

Each start below is ``make gds`` in a clone at the commit named, with the
synthesis to routing stages copied from release 1.6's build, so only the ECO
stage (and the finish stage) ran, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Commit
     - Start
     - Outcome
   * - 8612103
     - 12:10
     - stopped at once in the clock detour move on a row lookup (``getRows``
       gives a list)
   * - 791fa1b
     - 12:15
     - stopped at 12:19: a trial of the same edits on the routing stage's
       database showed that the legalizer's default window left all 91
       cells that the move had put beside their drivers unplaced
       (DPL-0036)
   * - 67f6a02
     - 12:30
     - stopped in its first detailed route with DRT-0222 on
       ``clkbuf_4_5__f_u_core_stat_crossing.src_gclk`` and
       ``clkbuf_1_0__f_clk_vo``, whose every load had moved, so that their
       nets had no route guide
   * - 19b1947, and d71c707 (the gate pads) beside it
     - 12:58
     - stopped at 14:10 in the second round. The registers moved across the
       staging rows to their clock's driver took their reset and data nets
       round the rows: the first round's extraction read 497 slew and 177
       capacitance pins over, and recovery into a capture queue pointer
       synchronizer behind the capture lanes' reset buffers missed by
       3.9 ns (-28 ns in the merged setup figure)
   * - 0ac0040
     - 14:14
     - ran to its end: 14:14 to 16:08, two rounds (111 minutes), then the
       finish stage

On the routing stage's extraction the stage moved 43 of 99 clock loads that
came over 0.2 ns after their driver, removed two buffers left without a
load, and padded six core tree nets that drive the output queues' entry
gates (registers from 2.86 to 2.98 ns up to 3.12 to 3.25 ns on placement
estimates, against a tree mean of 3.33 ns). The 56 loads that it left have
no net of their own tree and gated branch in their band within 500 um: the
capture lanes of front ends 2 and 3, the register tree's leaves south of the
staging row, the core statistics crossing's destination leaves, and the
configuration crossings' gated nets.


Layout of the build of 0ac0040: ``runs/eco-3.png``.

Result
------

The stage's own measure (merged constraints, ``eco/misses.rpt``):

.. code-block:: text

   figure                              route          eco
   setup worst ns, slow               -3.111        -0.15
   setup endpoints, slow                2271           10
   hold worst ns, slow                -0.365        0.108
   hold worst ns, fast                -0.412       -0.113
   hold endpoints, fast                  114           34
   slew, capacitance pins, slow        9, 13         2, 3
   fanout drivers                          2            1

``make signoff RECORD=1`` at commit 0ac0040 on this build, from 16:10 (the
hand-off views were written and checked beside it):

.. code-block:: text

   SIGNOFF OPEN guntur_frc (not signed off): 25 passed; open: slack, clocks, electrical, goals

DRC (without the kit's extra rules), LVS, IR drop (0.2015% worst), power
(142.9 mW), the bench (21 of 21), gate simulation and the mutants pass, as
in release 1.6. All eight hand-off view checks passed on this build, and
each broken view was rejected. The own checks on this build: mux pulse
width, reset four-state, scan shift, reset paths and ``hresetn`` timing
pass with release 1.6's figures, floorplan passes (53.3%), and the clock
report fails (below).

.. code-block:: text

   fail setup/hd/slow_1p08V_125C: -0.14739 ns, m_axi_rdata[88] to r_beat_data[88] D; 2 of 39080 endpoints miss
   fail hold/hd/fast_1p32V_m40C: -0.11316 ns, reg_core_stat[96] Q to hrdata_sg13g2_dfrbpq_1_Q_22/SCD; 3 of 38367 endpoints miss
   fail hold/hd/typ_1p20V_25C: -0.01454 ns, the same path; 1 endpoint
   fail hold/shift/fast_1p32V_m40C: -0.11316 ns; 34 of 58473 endpoints miss, by 1.396 ns in all
   fail port_skew/hd/slow_1p08V_125C/cap_hd_clk: 0.65084 ns (at most 0.5), g_capture[3].u_front_end.lane[3] CLK at 4.045, mean 3.394; 4 of 64 port registers over
   fail port_skew/hd/typ_1p20V_25C/cap_hd_clk: 0.51633 ns; 4 of 64
   fail port_skew/hd/slow_1p08V_125C/hclk: 0.50064 ns (at most 0.5), u_registers.write_data[6] CLK at 3.878, mean 3.377; 6 of 118 port registers over
   fail slew/hd/slow_1p08V_125C: 2 pins over; worst u_write_engine.s1_cam_base[7] a21o_1 B1 2.938 ns
   fail capacitance/hd/slow_1p08V_125C: 3 pins over; worst place25133/X 308.7 fF
   fail fanout/hd/slow_1p08V_125C: 1 pins over; worst place30732/X 10

Port register skew passes on ``core_clk`` (0.708 ns in release 1.6), on
``cap_sd_clk`` (0.847 ns) and on ``test_clk`` in ``shift`` (1.244 ns). The
capture lanes of front ends 2 and 3 that are left come 0.65 ns after their
tree's mean, against 0.84 ns, because the move found a net in their band for
some of their leaves only. The project's clock report (``make
clock-report``, ``hd``, slow corner, against release 1.6):

.. list-table::
   :header-rows: 1

   * - Tree
     - 0ac0040: least, mean, greatest, skew (ns)
     - Release 1.6
   * - core
     - 2.693, 3.043, 3.675, 0.982
     - 2.527, 3.032, 3.941, 1.415
   * - capture
     - 3.264, 3.486, 4.100, 0.836
     - 3.259, 3.502, 4.307, 1.048
   * - output
     - 2.993, 3.117, 4.015, 1.022
     - 3.007, 3.127, 3.928, 0.922
   * - register
     - 3.204, 3.481, 4.022, 0.818
     - 3.208, 3.527, 3.995, 0.787

At the fast corner the core tree's skew fell from 1.021 to 0.767 ns and the
capture tree's from 0.815 to 0.626 ns.

What the trial showed
---------------------

- The detours set the port register skew misses and the late tails of the
  core and capture trees, and moving loads onto a net in their band cures
  them where such a net exists.
- The R channel's ``r_beat_data`` flops came about 0.5 ns late in release
  1.6, which gave the ``m_axi_rdata`` input paths that much more time. Clocked
  near the mean, ``r_beat_data[88]`` misses setup by 0.147 ns from its port,
  a path that no repair of this stage shortened.
- The second round padded each hold miss with one ``sg13g2_dlygate4sd1_1``,
  about 0.12 to 0.16 ns at the fast corner, which left the misses of 0.22 to
  0.24 ns at the ``hrdata`` flops' scan inputs and the output configuration
  registers at up to -0.113 ns.
- With the tester's early arrival given to the stage, none of the worst
  ``shift`` hold paths that the sign-off's report lists (one for each path
  group) starts at an AHB-Lite data input, where release 1.6 missed by up to
  0.045 ns. The report does not list all 34 failing endpoints, so the other
  ones were not read.
