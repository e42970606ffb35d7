Release 1.8: the antenna build, finished and signed off
=======================================================

The build of commit f06c1a0 from an empty build folder at 14 threads
(runs/antenna-1.rst), which puts an antenna diode beside every SRAM input and
every gate that an SRAM output drives. Its finish stage ended at 00:02 UTC,
and ``make signoff RECORD=1`` ran on it at commit 277d8df from 00:57, whose
flow files equal f06c1a0's but for the paths that ``scripts/antenna_strict.py``
gives KLayout. The sign-off itself took 46 minutes, and the project's own
checks ran beside it at 14 threads.

.. image:: release-1.8.png

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 25 passed; failed: slack,
   electrical; open: clocks, goals

- Setup passes in every mode and corner, worst 0.006 ns in ``hd`` and ``sd``
  at the slow corner (``we_pic_done[1]`` into ``core_stat[95]``). Recovery
  passes (0.325 ns, slow) and so does removal (0.133 ns in ``shift``,
  fast).
- Hold fails at the fast corner in every mode on one endpoint, by 0.021 ns:

  .. code-block:: text

     fail hold/hd/fast_1p32V_m40C -0.021349 ns (at least 0),
     u_video_output.u_raster.cfg_ready_sg13g2_dfrbpq_1_Q/Q to
     u_video_output.g_lane[0].u_lane.running_sg13g2_dfrbpq_1_Q/D;
     1 of 38367 endpoints miss

  On the ECO stage's extraction (merged constraints, the test clock) the
  capture clock of lane 0's ``running`` flop passes the far-sink buffer
  ``clkbuf_far_1`` (0.32 ns at the fast corner) and comes 0.44 ns after the
  launch clock, against 0.27 ns of data path. The ECO stage's own measure
  read the same endpoint at -0.021 ns after its second round, which routed
  the output tree's trunk, then under a non-default rule, again from
  scratch. Its figure after the first round was not kept, so whether that
  reroute moved it was not traced.
- Electrical passes in every mode and corner (worst capacitance 294.6 fF,
  worst slew 0.505 ns against 0.595 at an SRAM's ``A_REN``). The item fails
  only on its pending row, under which nothing fails any more; the row is
  removed with this record.
- Port register skew misses on ``cap_hd_clk`` in ``hd``: 0.732 ns at the
  slow corner and 0.580 ns at the typical corner (4 of 64 registers, capture
  front end 3's lane registers, ``lane[3]`` at 4.138 ns against a mean of
  3.406 ns). It passes at the fast corner (0.468 ns), in ``sd`` (0.738 ns
  against 0.833) and in ``shift`` (1.101 ns against 1.2). Release 1.7 read
  0.640 ns and 0.508 ns.
- Goals: the capture throughput stays at 284.6 Mpixel/s against 288.
- DRC (without the kit's extra rules), LVS, routing, parasitics, the antenna
  item, IR drop (0.202% on VDD, 0.116% on VSS), power (142.9 mW), the bench
  (21 of 21, 97 s of simulation beside the other runs), gate simulation
  (24 of 24) and the mutants (29 of 30, 19 of 20) pass.

The project's clock report (``make clock-report``) on the ECO stage's
database, greatest insertion and skew in ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - hd, slow
     - hd, fast
     - Release 1.7, hd, slow
     - Release 1.4, hd, slow
   * - core
     - 3.757, 1.024
     - 2.109, 0.811
     - 3.672, 0.981
     - 3.916, 0.814
   * - capture
     - 4.186, 0.925
     - 2.135, 0.705
     - 4.090, 0.826
     - 3.798, 0.483
   * - output
     - 3.436, 0.456
     - 1.762, 0.366
     - 3.935, 0.964
     - 3.826, 0.653
   * - register
     - 4.203, 0.924
     - 2.103, 0.591
     - 4.069, 0.860
     - 3.649, 0.595

Only the output tree comes within release 1.4's figures. The late tails of
the other three are the clock loads behind nets routed round the staging
row's east end, as in release 1.7.

The ECO stage's own measure
---------------------------

Its 18 setup endpoints (merged constraints, read again on its extraction in
a session of its own) all start at ``hresetn``: recovery into 14
``reg_core_stat`` flops (-0.082 to -0.231 ns) and 3 ``reg_core_cfg`` flops
(-0.008 ns), and one path into ``hrdata_sg13g2_dfrbpq_1_Q_26/D``
(-0.146 ns). The sign-off's modes pass recovery and setup on these flops,
as in release 1.7; the two measures were not reconciled. Its one hold
endpoint is the ``running`` flop above.

Strict antenna check
--------------------

``make check-antenna-strict`` on the finished GDS found one cell, a hold
delay cell on the input port net ``m_axi_rdata[92]``, at 201.2 against 200
(Metal3 and Metal4 over its two gates). The net has no driver inside the
block and no diode. No gate inside an SRAM and no net with an SRAM pin is
over the limit. The check exits 1 on this build.

.. code-block:: text

   Ant.b_Metal4: gate at (777.260, 1537.235) to (777.390, 1537.655) um: sum_m1_m4 201.2
   Ant.b_Metal4: gate at (777.260, 1535.270) to (777.390, 1535.690) um: sum_m1_m4 201.2
   FAIL: 2 gates, 2 at Ant.b_Metal4, 2 at Ant.b_Metal5, 2 at Ant.b_TopMetal1, 2 at Ant.b_TopMetal2

Own checks and views
--------------------

The mux pulse width (slow 3.237 and 6.595 ns, fast 3.327 and 6.684 ns), the
reset four-state check, the scan shift check, the reset path and ``hresetn``
timing checks and the floorplan check (53.3%) pass. The clock report fails
on the figures above, and the strict antenna check on the one cell above.
Each of these checks rejects its bad case.

``make views-write check-views views-bad`` on this build passed all eight
view checks, and each check rejected its broken view.

What was not run
----------------

The ``--release`` run was not made. The clock report's figures for ``sd``
and ``shift`` are not repeated here; its verdict is the same in every mode.
