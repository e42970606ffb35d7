ECO run 4: clock detours, hold chains and the second round's repairs
=====================================================================

The ECO stage of commit 8f08477 on release 1.6's routing (commit 27ac091),
with ``make signoff RECORD=1`` run on its build at that commit, and the ECO
stage of commit d3eaccf on the same routing beside it.

Build
-----

The machine had been replaced, so ``make gds`` ran at commit d641511 in a
clone from an empty build folder at 8 threads: synthesis from 22:14 to
22:15 UTC, floorplan to placement to 22:29, the clock tree stage to 22:45
and the routing stage to 00:37. The routing stage's timing report read the
same figures as release 1.6's (``core_clk`` setup -1.723 ns, TNS
-990.847 ns), so the routing is release 1.6's. That clone's ECO stage was
stopped at its start. The synthesis to routing stages were copied into a
clone of 8f08477, whose ``make gds`` ran the ECO stage from 00:37 to 02:57
(138 minutes, two rounds, with the clone of d3eaccf beside it from 01:08)
and the finish stage to 02:58.

What the stage of 8f08477 does beyond release 1.6's
--------------------------------------------------

- It moves the clock loads that come over 0.2 ns after their driver onto a
  net of their branch in their band, as the trial of commit 0ac0040 did
  (runs/eco-3.rst), and takes as a second choice a net with an on-time
  load in the band. On the routing stage's extraction 99 loads were late:
  43 moved beside a driver, 7 beside a load, and 49 found no net.
- It pads the six clock nets that drive only the output queues' entry
  gates (registers from 2.86 to 2.98 ns up to 3.12 to 3.25 ns on placement
  estimates, goal 3.176 ns).
- It gives every data input the tester's early arrival.
- Hold pads in both rounds are chains sized to the miss.
- The second round pads endpoints within 0.05 ns of a hold miss, and
  buffers the outputs over 0.5 ns of slew on failing setup paths and the
  drivers of nets over a slew or capacitance limit.
- Nets over the fanout limit are split, signal nets too.

The stage's own measure (merged constraints, ``eco/misses.rpt``):

.. code-block:: text

   figure                              route   round 1       eco
   slew pins, slow                         9         2         0
   capacitance pins, slow                 13         2         1
   fanout drivers                          2         0         0
   setup worst ns, slow               -3.111    -0.302    -0.313
   setup endpoints, slow                2271        18        14
   hold worst ns, slow                -0.365     0.086     0.108
   hold worst ns, fast                -0.412    -0.096     0.013
   hold endpoints, fast                  114        39         0

The first round removed 206 surplus hold cells, buffered 2 weak drivers and
split 3 nets over the fanout limit. The second round padded 56 endpoints
(the ``hrdata`` scan inputs with ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_2``, the output configuration registers with one
``sg13g2_dlygate4sd1_1`` each) and buffered 12 drivers.

The 14 setup endpoints left are all recovery from ``hresetn`` into
``reg_core_stat`` flops, worst -0.313 ns on the merged constraints. Read on
the stage's extraction: the reset reaches them through 13 buffers in
3.65 ns, and their clock, on ``clknet_3_2_0_u_core_stat_crossing.dst_gclk``,
comes at 3.06 ns against the 3.54 ns of the flop at the register tree's mean
that the constraints take as the reference. The move took three sibling
leaf buffers off that net, which had run round the staging row. The first
round's reset pin move judged these pins on placement estimates and left
them, and the second round has no reset pin move. The sign-off's modes pass
recovery (below); the two measures were not reconciled.

Sign-off
--------

``make signoff RECORD=1`` at commit 8f08477 on this build, from 02:58 to 04:01, with
the hand-off views written and checked beside it:

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 24 passed; failed: slack; open: clocks, electrical, goals

- Setup passes in ``hd`` and ``sd``: 0.078 ns at the slow corner
  (``m_axi_rdata[72]`` into ``r_beat_data[72]``).
- Hold passes everywhere: 0.025 ns at the fast corner in ``hd`` and ``sd``
  (lane 0's ``running`` flop), 0.012 ns in ``shift`` (an output
  configuration register). Recovery and removal pass (recovery 0.462 ns in
  ``hd`` at the slow corner, removal 0.071 ns in ``shift`` at the fast).
- The slack item failed only on its pending row, under which nothing
  failed. With that row removed (commit of this record), ``signoff run
  --only slack,clocks,electrical`` on the same build gave slack 63 of 63,
  and clocks and electrical open on their rows.
- Port register skew: only ``cap_hd_clk`` misses, 0.640 ns at the slow
  corner and 0.508 ns at the typical corner (capture front end 3's lane
  registers, 4 of 64). ``core_clk``, ``cap_sd_clk``, ``hclk`` and
  ``test_clk`` pass.
- Electrical: one capacitance pin, 301.8 fF against 300, in each mode at the
  slow corner; no slew or fanout pin.
- DRC (without the kit's extra rules), LVS, antennas, IR drop (0.202% on
  VDD, 0.118% on VSS), the bench (21 of 21; its runs took 72 s together),
  gate simulation (24 of 24) and the mutants (29 of 30 and 19 of 20) pass.

The project's clock report (``make clock-report``, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree
     - Release 1.7: least, mean, greatest, skew (ns), ``hd``
     - Release 1.6
   * - core
     - 2.691, 3.042, 3.672, 0.981
     - 2.527, 3.032, 3.941, 1.415
   * - capture
     - 3.264, 3.487, 4.090, 0.826
     - 3.259, 3.502, 4.307, 1.048
   * - output
     - 2.971, 3.088, 3.935, 0.964
     - 3.007, 3.127, 3.928, 0.922
   * - register
     - 3.208, 3.485, 4.069, 0.860
     - 3.208, 3.527, 3.995, 0.787

At the fast corner the core and capture trees miss skew (0.768 and
0.618 ns) and the output and register trees meet it (0.548 and 0.508 ns).

The own checks on this build: mux pulse width (slow 3.237 and 6.594 ns,
fast 3.327 and 6.684 ns), reset four-state, scan shift, reset paths and the
floorplan (53.3%) pass, and each rejects its bad case; the clock report
fails on the figures above. The ``hresetn`` timing check on the
synthesized netlist passed and rejected its bad case.

All eight hand-off view checks passed on this build, and each broken view
was rejected (``make views-write check-views views-bad``).

The stage of d3eaccf
--------------------

Commit d3eaccf adds to the second round the removal of hold delay cells
that the first round's extraction shows to be surplus on paths that miss
setup. Its first round is that of 8f08477, with the same figures. Its
second round removed 1 of the 2 delay cells on such paths. The stage ran
from 01:08 to about 03:40, and its own measure read no slew, capacitance or
fanout pin over a limit, setup -0.31 ns (the same recovery endpoints, 14)
and hold 0.013 ns at the fast corner. It was not signed off.

What the run showed
-------------------

- The input path from ``m_axi_rdata[88]`` into ``r_beat_data[88]`` carried
  four ``sg13g2_dlygate4sd3_1`` from the earlier stages' hold repair,
  against that flop's late clock. Once the clock moved, the first round's
  surplus removal took two and the path met setup.
- Moving clock loads off a detour moves the loads left on that net too,
  and a reset path that had rested on their late clock can then fail.
