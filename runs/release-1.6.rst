Release 1.6 run
===============

``make gds`` at 8 threads in a clone of main, from an empty build folder,
with the clone pulled forward between stages. Synthesis ran at commit
18f4a7c (23:44 to 23:55 UTC), the floorplan to the clock tree stage at
6358adb (23:58 to 00:22), and the routing stage, after two stopped starts,
at 27ac091 from 02:05 to 03:55. Every stage's inputs up to the routing
stage are those of 27ac091, because the commits in between change only
later stages' scripts and the documents. The first ECO stage, on 27ac091's
script, was stopped unfinished at 04:42.

On the next day the ECO stage was changed three times on this routed
database, each change judged on the stage's own extraction, and run in a
clone of its own with a copy of the stages up to routing (section ECO
stage runs). The release is the ECO stage of commit d2453ff on that routed
database, with ``make signoff RECORD=1`` run on it.

Starts that were stopped
------------------------

- The first placement (commit fde37a9) was kept only for trials. The RTL
  changed once more before the next (following stops only after two failed
  pictures, 18f4a7c) and the flow took the clock tree and reset changes
  below, so synthesis and every later stage ran again from 23:45.
- The first routing stage stopped with DRT-0222 on four placement buffers
  whose every load the reset pin moves had taken, so their nets held only a
  driver and got no route guide. The second stopped with RSZ-0074 on a net
  to which a move had added a pin before the incremental global route
  began, so that route did not have it. Unloaded buffers are now removed
  after the moves (96df40c), and the moves are made inside the incremental
  route (27ac091).
- A restart of the routing stage with the removal first placed in
  ``repair.tcl`` also reran placement, which reads that file. It was stopped
  at once and the removal moved to a file of its own, so that ``repair.tcl``
  came back to the content that the placement and clock tree stages had
  read. The placement's log was lost when that start truncated it. Its
  database and reports are those that the stage wrote at 00:05, and the
  stamps of synthesis and placement were written again by running those
  stages with the tool replaced by ``true`` (an attempt that also replaced
  Python changed the synthesis stage's input hash and was stopped before it
  wrote anything but its log).
Design faults mended
--------------------

The RTL changed for four faults of the ring rules, and the interface for a
fifth. Each RTL mend has a test that failed on the RTL of release 1.5
(commit e0a1788) and passes on this commit (bench runs on ``signoff run
--only bench``, with the line that each printed before the mend):

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and what it printed before the mend
   * - A followed picture that failed was read to its end, so the lines that
       it never wrote showed an older picture (SCH-9)
     - prefetch reads a line of a followed B only when the write engine
       holds a write response for a later line of that picture, and the
       same line of A otherwise. A failure clears the write engine's bounds,
       and a camera whose last two pictures failed is not followed.
     - ``test=reset_cap``, capture reset four lines into a followed picture:
       ``B read at 0x02463070 (camera 2 ring slot 1 line 35) before picture
       10, which is being written there, wrote it``; ``test=axi_errors``,
       a followed picture of 40 of 48 lines: ``B read at 0x03468000 (camera
       3 ring slot 1 line 40) before picture 12 ...``
   * - Following read lines of B before they were written: an interlaced
       raster's second field, 8-pixel lines, and write responses held back
       (SCH-11)
     - the same per-line rule, which needs no timing margin
     - ``test=sd_mixed``: ``B read at 0x01441000 (camera 1 ring slot 1 line
       1) before picture 10 ...``; ``test=long_line``: ``B read at
       0x01462000 (camera 1 ring slot 1 line 34) before picture 15 ...``;
       ``test=axi_errors``: ``B read at 0x0044e000 (camera 0 ring slot 1
       line 14) while the write of picture 12 there has had no response``
   * - A camera picture start decided across a taken output picture start
       saw the new reader line with the old pairs and slipped (SCH-12)
     - a decision under way while the new pairs are chosen counts the reader
       as done with slot A
     - ``test=motion``, four genlocked cameras drifting one sample a picture:
       ``CAM1_COUNT reads 0x00010008 where 0x00000009 is due, with picture
       starts next to the raster's picture pulse``
   * - The slip count's camera select and 16-bit increment missed setup by
       0.911 ns
     - the count is incremented per camera a cycle after the decision
     - sign-off setup (below)
   * - A camera whose scan does not match the raster's slips about every
       second picture at the raster's rate (SCH-8)
     - the interface requires ``CTRL.INTERLACED`` to equal ``CTRL.SD``, as in
       every mode of the requirements. The RTL is unchanged.
     - no test can fail on a rule of use. ``test=mode_switch`` still checks
       that such a camera does not tear.

The bench memory also fails a read of B that went to A for a line that had
been whole for a while in a picture that completed (commit c8d66a2). It was
added because the mutant check's mutant 30, in the write engine's bounds,
survived the first draw on the mended RTL, and it now catches it in
``test=long_line`` and ``test=drift``.

The changed ring rules got a review read given only the requirements and the
changed plan. Its findings are SCH-13 to SCH-16 in the design review: SCH-13
and SCH-15 were already so in the RTL and are now stated in the plan, SCH-14
led to following being stopped only after two failed pictures instead of one,
and SCH-16 (lines of a followed B shown from A with lines under 128 pixels) is
open.

Flow changes
------------

- The clock tree stage builds the trees without the SRAM clock pins and
  then hangs each pin on the leaf buffer of the flops on its own port (the
  read-capture flops, or for a write port the flops that drive it), with an
  ``sg13g2_buf_8`` beside the pin where that leaf is full. In release 1.5
  the tree builder put the twelve SRAM clock pins on a tree with the clock
  gates, and its latency balancer padded them for the gates' subtrees: a
  staging bank's clock came 1.45 ns after its read-capture flops', and the
  core tree's balancer added 105 delay buffers. On release 1.5's placement
  the change gave 31 delay buffers, SRAM clock pins at 3.56 to 4.08 ns
  instead of 4.44 to 5.08 ns, and the stage's core setup at +0.012 ns
  instead of -0.24 ns (commit 0528cf0).
- The routing and ECO stages move each ``hresetn`` reset pin that misses
  recovery up the port's buffer tree after hold repair, where removal keeps
  0.1 ns at both corners, and then remove the buffers left without a load
  (commits 9a220fb and 96df40c). In release 1.5 the routing stage's hold
  repair had put two delay cells on the branch to ``hrdata[27]``.
- The merged place and route constraints limit the hold exception from
  ``hresetn`` into the register tree's reset synchronizer to ``hclk``, so
  that the flow sees and repairs the removal check in test mode that the
  ``shift`` sign-off fails (commit ec58d4d).
- The flow runs at 8 threads again. A clock tree stage on release 1.5's
  placement at 8 threads gave trees identical to its 12-thread stage, so
  the thread count did not cause release 1.5's later trees.

Timing at the routing stage
---------------------------

The routing stage's slack on its own extraction (merged constraints):

.. code-block:: text

   clock          setup_ns     tns_ns  hold_slow  hold_fast
   core_clk         -1.723   -990.847     -0.365     -0.412
   hclk             -2.925   -814.835      0.079     -0.123
   vo_hd_clk        -1.092     -3.332      0.395      0.066

Much of the merged figure is test-mode reset timing that no sign-off mode
has (``hresetn`` through the test bypass of the register tree's
synchronizer, -2.93 ns). With the ``hd`` constraints on the routed database
and its extraction, the slow corner gave WNS -1.66 ns and TNS -101.5 ns
before the ECO stage. Release 1.5's routing stage ended at -0.983 ns on the
merged constraints.

.. code-block:: text

   core_stat[15] (slip count of camera 0)        -1.66 ns
   r_beat_data[93] (behind m_axi_rdata[93])      -1.20 ns
   u_axi_master.r_skid_data[95]                  -0.83 ns
   u_read_path.u_scheduler.credits[26]           -0.80 ns
   u_read_path.u_scheduler.since_start[61]       -0.72 ns
   u_video_output ... g_camera[1].count[7]       -1.09 ns (vo_hd_clk)
   cfg_cam_base[4] RESET_B, recovery             -0.48 ns

Diagnosis at the routing stage
------------------------------

- The routing stage's hold repair put three delay cells (2.3 ns) ahead of
  ``r_beat_data[93]``'s input logic and one more behind it. That flop's
  clock leaf comes 0.7 ns late through a long wire, so the hold check
  from ``m_axi_rdata`` asks for delay that the setup check cannot give.
  The same holds for the other ``r_beat_data`` and ``r_skid_data`` flops.
- The slip count is now incremented a cycle after the decision, but its
  sixteen flops (named ``core_stat`` after the status word) are spread
  out, and the increment is built of single-drive NAND and NOR cells whose
  stages take 0.5 to 1.0 ns each on the extracted wires. ``slip_bump[0]``
  drives its four loads at 1.1 ns of slew.
- The core configuration's flops on the port reset miss recovery by up to
  0.48 ns behind the hold delay cells that the reset tree took.
- The reset pin moves fixed the recovery that they were written for, and
  they also moved 100 pins of the test-mode paths of the merged
  constraints, which no sign-off mode times.

ECO stage runs
--------------

Each run below is ``make gds`` in a fresh clone at the commit named, with
the synthesis to routing stages copied from this build, so every stage up
to routing was kept and only the ECO stage (and the finish stage) ran, at
8 threads. The figures are the ECO stage's own measure on its extraction
with the merged constraints (``misses.rpt``). For 6b60a98 its setup figure
equals the sign-off's in ``hd``. For d2453ff the sign-off passed setup in
every mode while the merged figure read -0.042 ns on two endpoints, which
were not traced.

.. list-table::
   :header-rows: 1

   * - Commit, ECO script
     - ECO time
     - Setup, slow
     - Hold, fast
     - Electrical (slew, capacitance, fanout)
   * - routing stage, before any ECO
     - -
     - -3.111 ns, 2271 endpoints (merged; ``hd`` -1.66 ns)
     - -0.412 ns, 103 endpoints
     - 13, 14, 2
   * - 6b60a98, surplus hold cells removed
     - 59 min
     - -0.589 ns, 42 endpoints, TNS -17.0 ns
     - -0.083 ns, 2 endpoints
     - 2, 5, 1
   * - 8fdc882, and weak drivers buffered
     - 56 min
     - -0.119 ns, 4 endpoints, TNS -0.27 ns
     - -0.050 ns, 1 endpoint
     - 2, 4, 1
   * - e990550, and a second round of hold pads
     - 93 min
     - -0.119 ns, 4 endpoints
     - -0.073 ns, 3 endpoints
     - 2, 4, 1
   * - d2453ff, and the second round's weak drivers
     - 92 min
     - -0.042 ns, 2 endpoints (merged); ``hd`` and ``sd`` pass
     - -0.055 ns, 2 endpoints
     - 2, 4, 1

In the run of 6b60a98 the clone's ``make`` was stopped by mistake at 06:53,
while the ECO stage's OpenROAD ran on to its end at 07:38. Its stamp was
then written by ``make eco OPENROAD=true``, with the stage's log put back,
and ``make signoff RECORD=1`` ran on it from 07:40 to 08:27 (SIGNOFF OPEN,
25 passed; open: slack, clocks, electrical, goals).

Surplus hold cells (6b60a98). On the routing stage's extraction the fast
corner read 0.47 ns of hold slack through the two delay cells that the
clock tree stage had put behind ``since_start[48]``, and 0.81 ns through
the three ahead of ``r_beat_data[93]``, while each cost 0.7 to 0.8 ns of
setup at the slow corner. The clock tree stage pads hold on placement
estimates, and the routed clock leaves of these flops came earlier than
estimated. The ECO stage now removes, before its setup repair, each delay
cell of the hold repair on a path within 0.2 ns of setup whose worst hold
path keeps 0.1 ns at both corners without the cell's delay. It removed 128
of 336 such cells (``surplus hold cells: 128 removed``). ``remove_buffers``
refused every one of them (RSZ-0097), so the loads are moved on the
database. The setup repair then started from 549 failing endpoints
instead of 2466 and ended at -0.362 ns instead of -0.445 ns.

Weak drivers (8fdc882). After that run every failing ``hd`` endpoint was a
prefetch line counter behind one net: an ``sg13g2_o21ai_1`` of the grant
decode drove 117 fF at 1.75 ns of slew, 1.39 ns of the worst path. The kit
has that gate in one drive strength, so the setup repair could not size it,
and its repeater stood at the far end of the wire. The stage now puts an
``sg13g2_buf_8`` beside each output over 1 ns of slew on a path within the
setup margin, for its whole net. It buffered two nets, and setup went from
-0.589 ns (40 endpoints in ``hd``) to -0.119 ns (4). The four left are
slip counts, behind ``slip_bump[1]``, which drove 210 fF at 1.32 ns once
routed although its estimate had kept it out of the step.

Second round (e990550, d2453ff). The hold misses after the ECO stage are
in the output domain and move with each reroute: the stage routes the
output tree's trunk under its non-default rule again every round, and a
far-sink buffer that the first round added for a lane flop
(``clkbuf_far_1``) reads 0.375 ns at the fast corner once routed. The
first round's hold repair had 0.1 ns in hand on estimates, and the routed
result missed by up to 0.083 ns. A second round that pads on the database
alone (a repair in the same session stops with EST-0104) cured the miss it
padded, and its own reroute left three others at up to -0.073 ns
(e990550). d2453ff also buffers the weak drivers of the first round's
setup misses in the second round.

Trials not taken
----------------

- The same surplus removal in the routing stage, on the global routes and
  inside an incremental route, was run with the slip and picture counts
  changed to a split counter (low half at once, carry a cycle later) on a
  branch, from synthesis at 06:55. Only 7 delay cells were within the setup
  margin on the global routes, 4 were removed, and the stage then stopped in
  its setup repair with ``[ERROR EST-0104] inconsistent parasitics state``.
  Neither change is in the tree, and no sign-off was run on it.
- A restart of the ECO stage on 27ac091's script at 06:14 was stopped at
  06:37 for the surplus removal, before it ended.

Sign-off
--------

``make signoff RECORD=1`` ran at commit d372548, which changes only
documents since d2453ff, on the build of the ECO stage of d2453ff, from
10:29 to 10:59 for the sign-off, with ``make views-write check-views
views-bad`` beside it.

.. code-block:: text

   SIGNOFF OPEN guntur_frc (not signed off): 25 passed; open: slack, clocks, electrical, goals

Worst slack in ns from the sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical and fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
     - Recovery, removal (worst)
   * - hd
     - 0.022
     - 1.477 and 2.279
     - 0.233
     - 0.064
     - -0.055 (2 endpoints)
     - 0.419 and 0.207
   * - sd
     - 0.022
     - 1.477 and 2.279
     - 0.233
     - 0.064
     - -0.055 (2 endpoints)
     - 0.419 and 0.207
   * - shift
     - 13.725
     - 15.733 and 16.82
     - 0.097
     - 0.010
     - -0.055 (13 endpoints, 0.467 ns in all)
     - 4.034 and 0.070

.. code-block:: text

   fail hold/hd/fast_1p32V_m40C: -0.055358 ns (at least 0), u_video_output.u_raster.cfg_ready_sg13g2_dfrbpq_1_Q/Q
        to u_video_output.g_lane[0].u_lane.running_sg13g2_dfrbpq_1_Q/D; 2 of 38367 endpoints miss
   fail port_skew/hd/slow_1p08V_125C/core_clk: 0.70803 ns (at most 0.5), u_axi_master.r_skid_data[95]_sg13g2_dfrbpq_1_Q/CLK
        at 3.665, mean 2.957; 85 of 694 port registers over
   fail port_skew/hd/slow_1p08V_125C/cap_hd_clk: 0.84108 ns (at most 0.5), g_capture[3].u_front_end.lane[1]_sg13g2_dfrbpq_1_Q/CLK
        at 4.251, mean 3.41; 19 of 64 port registers over
   fail port_skew/shift/slow_1p08V_125C/test_clk: 1.2435 ns (at most 1.2), g_capture[3].u_front_end.lane[1]_sg13g2_dfrbpq_1_Q/CLK
        at 4.474, mean 3.23; 15 of 19193 port registers over
   fail slew/hd/slow_1p08V_125C: 2 pins over; worst u_write_engine.s1_cam_base[7]_sg13g2_dfrbpq_1_Q_D_sg13g2_a21o_1_X/B1 2.886 ns
   fail capacitance/hd/slow_1p08V_125C: 4 pins over; worst r_beat_data[116]_sg13g2_dfrbpq_1_Q/Q 322.3 fF (at most 300)
   fail fanout/hd/slow_1p08V_125C: 1 pins over; worst place30732/X 10 (at most 8)

Against release 1.5 and release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.5
     - Release 1.4
   * - setup, hd, slow
     - 0.022 ns
     - -0.911 ns, 106 endpoints
     - 0.033 ns
   * - hold, fast (worst mode)
     - -0.055 ns
     - 0.014 ns
     - 0.080 ns
   * - recovery, slow
     - 0.419 ns
     - -0.268 ns
     - passes
   * - removal, shift
     - 0.070 ns
     - -0.030 ns
     - passes
   * - port register skew, test_clk in shift
     - 1.244 ns
     - 1.311 ns
     - 0.761 ns
   * - port register skew, core and capture, hd slow
     - 0.708 and 0.841 ns
     - pass
     - pass
   * - clock insertion, greatest (hd, slow)
     - 3.93 to 4.31 ns
     - 3.92 to 4.78 ns
     - 3.65 to 3.92 ns
   * - clock skew (hd, slow)
     - 0.79 to 1.42 ns
     - 0.53 to 1.26 ns
     - 0.48 to 0.81 ns
   * - worst slew and capacitance pin (hd, slow)
     - 2.886 ns, 322 fF
     - 6.272 ns, 488 fF
     - 4.435 ns, 345 fF

Passed: design, size, bench (21 of 21), placement, structure, antenna, grid,
equivalence, crossings, coverage (lines 98.9%, branches 97.7%), macros,
parasitics, corners, power (143.5 mW), constraints, exceptions, SDC, gate
simulation, mutants (29 of 30 and 19 of 20), routing, LVS, IR drop (0.202%
on VDD, 0.129% on VSS), DRC (without the kit's extra rules), lock.

The own checks on the final netlist, beside the sign-off: mux pulse width
PASS (slow 3.237 and 6.594 ns, fast 3.327 and 6.684 ns), reset four-state
PASS, scan shift PASS, floorplan PASS (utilization 53.3%), reset paths PASS,
``hresetn`` timing PASS, clock report FAIL (every tree over 2.7 ns of
insertion at the slow corner; skew over 0.6 ns on every tree at the slow
corner and on the core and capture trees at the fast). Each check rejected
its bad case. The views: all eight checks pass on this build, and each
rejects its broken view.

Still open, with their causes:

- Hold at the fast corner, on lane 0's ``running`` flop and ``v_last[0]``'s
  scan input in every mode. Both are output domain flops whose clock
  arrival moves with each ECO round's reroute of the output tree's trunk,
  and ``running``'s clock comes through ``clkbuf_far_1``, a far-sink buffer
  that the ECO stage adds. In ``shift`` AHB-Lite input paths into the register
  block's flops also miss, by up to 0.045 ns (``hwdata[15]``), against the tester's
  input budget, which the merged place and route constraints do not give
  the flow.
- Port register skew: the R channel's 256 ``r_skid_data`` and
  ``r_beat_data`` flops come at up to 3.665 ns against a core mean of
  2.957 ns, on leaf buffers behind a long wire of the core tree (on the routing stage's
  extraction one such leaf, ``clkbuf_leaf_402``, read 0.725 ns of wire and
  cell at the slow corner), and capture front ends 2 and 3's lane registers at up to
  4.251 ns against 3.41 ns. Release 1.5 passed port register skew in
  ``hd`` and ``sd``; this clock tree stage hangs the SRAM clock pins on
  their ports' leaves (0528cf0), and whether that moved these registers
  was not traced.
- The clock trees are later and wider than release 1.4's on every tree.
- Electrical: the write engine's ``s1_cam_base[7]`` logic (2.886 ns of
  slew), ``r_beat_data[116]``'s output (322 fF) and a placement buffer
  with ten loads.

Not run or not checked
----------------------

- No build from an empty folder was made at d2453ff or later. The
  release's stages are those of 27ac091 up to routing and the ECO stage of
  d2453ff, with every stage script unchanged since.
- The ECO stage runs of 8fdc882 and e990550 were not signed off; their
  figures are the stage's own measure.
- The ``--release`` run was not made.
- The CI script passed on commit d2453ff in 21 minutes.
