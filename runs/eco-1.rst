ECO stage on route-7
====================

The ECO stage (``flow/guntur_frc/eco.tcl``) repairs the routed database on
its own extraction and routes the changed nets again. Its first runs on
route-7 left 23 of the output tree's 30 double-width nets open. These runs
took route-7's stages (commit b7810ec) unchanged, by their hashes, and ran
the ECO and finish stages of commit d7d2f7c on them, at 8 threads.

Opens on the double-width nets
------------------------------

The first ECO runs destroyed the wires of every net whose pins had changed
and routed the rest of the design from its saved wires. The detailed router
rerouted every net under the ``clock_trunk`` rule anyway, whether touched or
not, and left 23 of them in pieces, with minimum-area errors on Metal2 to
Metal5 along them:

.. code-block:: text

   fail opens: 23 opens: clknet_5_18_0_clk_vo_regs is in 2 pieces, the smallest with clkbuf_5_18_0_clk_vo_regs/X ...
   fail rules/Min_Area/Metal3: 30 in .../routing/violations.txt: clknet_0_u_vo_cfg_crossing.dst_gclk at 1516.320 1010.100 um ...

The routing stage routes the same nets cleanly, also in its antenna passes,
where the router works on wires that it has just made in the same session.
Only a new session that starts from the saved double-width wires breaks
them. The stage now destroys the wires of every net under a non-default
rule as well, so that they are routed from scratch as in the routing stage.

Results
-------

The sign-off was run with ``--only routing,lvs,parasitics,slack,electrical,clocks``
on the finished ECO database.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   fail setup/hd/slow_1p08V_125C: -0.13693 ns, u_write_engine.job_cam[1]_sg13g2_dfrbpq_1_Q/Q
        to u_axi_master.w_req_data[41]_sg13g2_dfrbpq_1_Q/D; 6 of 37294 endpoints miss, by 0.7199 ns in all
   fail hold/hd/slow_1p08V_125C: -0.073724 ns, g_capture[2].fe_wr_data[15]_sg13g2_dfrbpq_1_Q/Q
        to g_capture[2].u_queue.u_ram.u_macro/A_DIN[15]; 1 of 36580 endpoints miss
   fail hold/hd/fast_1p32V_m40C: -0.19839 ns, u_video_output.g_lane[0].u_lane.g_camera[0].count[7]_sg13g2_dfrbpq_1_Q/Q
        to u_video_output.g_lane[1].u_lane.g_camera[1].count[5]_sg13g2_dfrbpq_1_Q/SCD; 8 of 36580 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.04589 ns, hrdata_sg13g2_dfrbpq_1_Q_25/Q to hrdata[6]; 12 of 314 endpoints miss
   fail slew/hd/slow_1p08V_125C: 5 pins over; worst u_read_path.u_staging.g_bank[0].u_ram.u_macro/A_DIN[61] 1.223 ns
   fail capacitance/hd/slow_1p08V_125C: 7 pins over; worst fanout42383/X 378.6 fF (at most 300)
   fail slew/hd/typ_1p20V_25C: 472.75 ps (at most 150), cfg_cam_base[46]_sg13g2_dfrbpq_1_Q/CLK; 12 of 18300 pins over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, hd)
     - Route-7
     - ECO stage
   * - setup, slow
     - -0.412 ns, 2 endpoints
     - -0.137 ns, 6 endpoints
   * - hold, slow
     - -0.135 ns, 11 endpoints
     - -0.074 ns, 1 endpoint
   * - hold, fast
     - -0.089 ns, 4 endpoints
     - -0.198 ns, 8 endpoints
   * - shift output hold, fast
     - -0.045 ns, 24 outputs
     - -0.046 ns, 12 outputs
   * - slew, capacitance, fanout (slow)
     - 155, 43 and 4
     - 5, 7 and 0
   * - clock pin slew, typical
     - 555 ps, 12 pins
     - 473 ps, 12 pins
   * - LVS, routing, parasitics
     - pass
     - pass

The new fast hold misses are scan paths between output lane counters. The
stage repairs hold before it routes, and the output tree's double-width
nets, routed afresh, then arrive differently than the repair assumed.

.. image:: eco-1.png
   :width: 600

A second round
--------------

A second round in a session of its own, on the first round's database and
extraction, ran without the EST-0104 stop that ended a second round in the
same session. It cured the fast hold misses but not the rest:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - After round 1
     - After round 2
   * - setup, slow
     - -0.219 ns, 7 endpoints
     - -0.564 ns, 11 endpoints
   * - hold, slow / fast
     - -0.074 / -0.198 ns
     - -0.074 / -0.005 ns
   * - slew and capacitance pins, slow
     - 5 and 7
     - 5 and 4

The new worst setup path runs through two ``sg13g2_buf_1`` fanout buffers
that the load repair added on nets that cross a macro row. Planned on
Steiner trees, their loads looked small; routed, they drive 150 and 240 fF
at 1.0 and 1.5 ns of slew. The hold miss at the capture queue's data pin
``A_DIN[15]`` kept exactly its slack through both rounds, so hold repair
never buffered it, although the flow's own timing reports it. Neither cause
is fixed yet.

Without the weakest buffer
--------------------------

A third run repeated the first round from route-7 with ``sg13g2_buf_1``
kept out of the repair (``set_dont_use``). Measured by the stage on its own
extraction:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Route-7
     - Round 1
     - Round 1 without sg13g2_buf_1
   * - setup, slow
     - -0.412 ns, 3 endpoints
     - -0.219 ns, 7 endpoints
     - +0.036 ns, none
   * - hold, slow
     - -0.135 ns, 11 endpoints
     - -0.074 ns, 1 endpoint
     - -0.075 ns, 1 endpoint
   * - hold, fast
     - -0.089 ns, 4 endpoints
     - -0.198 ns, 8 endpoints
     - -0.143 ns, 3 endpoints
   * - slew and capacitance pins, slow
     - 155 and 43
     - 5 and 7
     - 9 and 5

The ECO stage now keeps ``sg13g2_buf_1`` out of its repair. The sign-off was
not run on this third database.

What was not run
----------------

The ECO runs here had no DRC, IR, gate simulation or own checks. The
release run at d7d2f7c takes its ECO stage through all of them.
