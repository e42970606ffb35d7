Release 1.2 run
===============

``make signoff RECORD=1`` from a clean clone of commit 5d56f79 with an
empty build folder (8 threads), beside ``make views-write check-views
views-bad`` on the same build. Synthesis ran at 09:14 UTC and the finish
stage ended at 12:59. The floorplan, power grid and placement stages ran
twice, because the first clock tree stage stopped on the constraints (see
below), so the stages from the floorplan on took 2 hours 28 minutes: 12 in
the clock tree stage, 81 in routing and 44 in the ECO stage. The sign-off
took 20 minutes and the own checks about 35, side by side. It is the first
release with the raster fix (9647d44) and the ECO stage of b41c8e5 and
3936c86.

The commit carries these changes against release 1.1 (d7d2f7c):

- The flow constraints time reset removal in shift against the tester, so
  that hold repair sees the check that release 1.1 missed by 0.194 ns.
- The clock tree stage pads every tree to the slowest tree's mean
  insertion. Release 1.1 capped the goal at 2.5 ns while the core tree
  stood at 3.6 ns, and in shift a configuration crossing's register-side
  flops were then clocked 0.68 ns before its core-side flops at the fast
  corner.
- The clock tree, routing and ECO stages remove every chain of four or more
  single-load ``rebuffer`` cells after setup repair. On release 1.1's
  routed database the ECO stage had put 33 of them (about 4 ns) on its
  worst path (runs/eco-2.rst).
- The ECO stage pads each hold endpoint that its repair leaves with a delay
  cell at the load pin.

The first clock tree stage stopped when it read the constraints a second
time: a plain ``set_input_delay`` on a reset port that already had the
tester's delay with a reference pin is refused by the sign-off's SDC
procedures. Commit 5d56f79 adds the functional reset delays with
``-add_delay``.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical

The antenna item fails only because its pending row now matches nothing
("nothing fails under the pending row guntur_frc:antenna: remove the row").
No net breaks an antenna rule. The row is removed after this run.

Passed: design, size, bench (21 of 21), placement, structure, grid,
equivalence, crossings, coverage (lines 97.8%), macros, parasitics, corners,
power (125.6 mW), gate simulation, constraints, exceptions, SDC, routing,
mutants (29 of 30 and 19 of 20), IR drop (0.177%), LVS, DRC (without the
kit's extra rules).

.. code-block:: text

   fail setup/hd/slow_1p08V_125C: -0.38724 ns, u_write_engine.s1_cam[0] to u_write_engine.s2_sum[18]/D;
        6 of 37294 endpoints miss, by 1.174 ns in all
   fail hold/hd/fast_1p32V_m40C: -0.1282 ns, u_video_output.u_raster.field_line[4] to u_video_output.u_raster.h[3]/SCD;
        13 of 36580 endpoints miss, by 0.8104 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.16656 ns, u_vo_cfg_crossing.request to u_vo_cfg_crossing.u_request_sync.meta/D;
        15 of 55786 endpoints miss, by 1 ns in all
   fail slew/hd/slow_1p08V_125C: 5 pins over; worst u_read_path.u_staging.g_bank[1].u_ram.u_macro/A_BIST_BM[3] 1.456 ns (at most 0.5952)
   fail port_skew/hd/slow_1p08V_125C/cap_hd_clk: 0.52906 ns (at most 0.5); 16 of 64 port registers over
   fail slew/hd/typ_1p20V_25C: 1001.6 ps (at most 150), u_video_output.cfg[24]_sg13g2_dfrbpq_1_Q/CLK; 36 of 18300 pins over
   fail port_skew/shift/slow_1p08V_125C/test_clk: 2.7975 ns (at most 1.2), u_clock_reset.u_cap_mux.u_reset0.meta at 0.8848,
        mean 3.682; 8 of 18297 port registers over

sd gives the same setup figure (4 endpoints) and the same hold and slew
figures as hd. Typical-corner hold misses 3 scan paths by up to 0.061 ns in
hd, sd and shift.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (d7d2f7c)
     - Release 1.2 (5d56f79)
   * - setup, hd, slow
     - -0.373 ns, 39 endpoints, TNS -4.69 ns
     - -0.387 ns, 6 endpoints, TNS -1.17 ns
   * - hold, hd and sd
     - slow -0.012 ns (1), fast passes
     - slow passes, fast -0.128 ns (13 scan paths in the raster)
   * - shift
     - hold -0.012 ns (slow); removal -0.194 ns (fast)
     - hold -0.167 ns (fast, 15); removal passes
   * - slew, capacitance, fanout (hd, slow)
     - 3, 5 and 0 pins
     - 5, 0 and 0 pins
   * - clock pin slew, typical
     - 517 ps on 9 pins
     - 1002 ps on 36 pins
   * - port register skew
     - core_clk 0.616 ns, cap_hd_clk 0.548 ns; test_clk 2.507 ns
     - core_clk passes, cap_hd_clk 0.529 ns; test_clk 2.798 ns
   * - antennas
     - 1 net at a ratio of 379
     - none
   * - DRC, LVS, IR
     - clean, 0.149% / 0.120%
     - clean, 0.177%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux pulse width
     - PASS at both corners: slow 3.257 ns (output mux, limit 3.030) and
       6.625 ns (capture mux, limit 6.061); fast 3.317 and 6.684 ns
   * - reset check
     - PASS
   * - scan shift
     - PASS
   * - floorplan check
     - PASS
   * - clock report
     - FAIL, see below
   * - bad cases
     - each rejected

Clock trees from ``make clock-report`` (least, mean and greatest insertion,
and skew, in ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - hd, slow
     - Fast corner skew
   * - core
     - 2.998, 3.487, 4.339, skew 1.341
     - 0.865
   * - capture
     - 3.644, 3.855, 4.350, skew 0.706
     - 0.489
   * - output
     - 3.450, 3.674, 4.673, skew 1.223
     - 0.960
   * - register
     - 3.601, 3.912, 4.575, skew 0.974
     - 0.727

Diagnosis
---------

The removal miss, the queue SRAM's hold miss and the antenna net are gone,
and the core port register skew passes. Setup misses fell from 39 to 6
endpoints. The worst path now runs from the write engine's camera select
through ``place26179``, an ``sg13g2_buf_8`` that drives 579 fF, into the
ring-base adder, where one gate takes 1.23 ns on the slow slew. The
configuration paths through hold delay cells are no longer among the
misses. The clock tree stage's hold repair still inserted 2,821 cells,
against 2,922 in release 1.1, because most of them sit on scan and SRAM
paths. Those ending on data pins fell from 1,079 to 826.

Padding every tree to the core tree's 3.8 ns raised every tree's insertion
by about 1 ns, which the clock report shows. The output tree's skew rose to
1.22 ns, and the clock pin slew to 1 ns on 36 pins, because the leaf nets
behind the output configuration crossing's clock gate cross a staging row
(``clknet_3_2_0_u_vo_cfg_crossing.dst_gclk``: seven loads spread over 180 by
150 um, routed round the row). Those late registers give the new hold
misses on the raster's scan paths. The shift port skew rose with the mean,
since the muxes' reset synchronizers stay near the root.

The slew misses are on the BIST inputs and a data pin of staging bank 1,
whose tie-off and data nets cross to the bank's pins from the channel.

Hand-off views
--------------

``make views-write check-views views-bad`` on this build: all eight views
pass their checks, and each check rejects its broken view, as does the
flow's own abstract.

.. image:: release-1.2.png
   :width: 600

What was not run
----------------

The ``--release`` sign-off was not run on this build. The kit's extra DRC
rules were left out, and density was not checked. The SRAMs are black boxes
in DRC and LVS. The lock item was not applicable in this checkout, so the
limits file was not compared.
