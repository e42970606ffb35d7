Antenna run 1: diodes at the SRAM pins
======================================

The build of commit f06c1a0 from an empty build folder at 14 threads, which
puts an ``sg13g2_antennanp`` beside every SRAM input and beside every gate
that an SRAM output drives (``flow/guntur_frc/macro_diodes.tcl``), read with
the strict antenna check (``scripts/antenna_strict.py``) on the routing
stage's database and on the ECO stage's first round.

Why
---

Release 1.7's GDS, read with the strict deck (not rerun on this machine),
holds a net across an SRAM's edge that breaks the kit's antenna rule: ``g_capture[0].u_queue.u_ram.u_macro/B_ADDR[6]`` (net
``net33296``), a cumulative ratio of 231 on Metal3 against 200, when each
diode and driver counts only from the metal that joins it and the SRAM's own
metal and gates are read from its layout. ``check_antennas`` sees nothing
inside an SRAM but what its LEF states, and the kit's antenna deck counts a
diode or a driver that only a higher metal joins, so both passed it. The
routing stage's ``repair_antennas`` cannot see such a net, so a diode stands
at every SRAM input and at every gate behind an SRAM output, whatever
``check_antennas`` says of the net.

Build
-----

The machine was new, so ``make gds`` ran from an empty build folder at
commit f06c1a0 at 14 threads: synthesis to 18:31 UTC, floorplan and power
grid to 18:34, placement to 18:56, the clock tree stage to 19:18 (its
report reads release 1.6's figures: ``core_clk`` setup 0.016 ns,
``vo_hd_clk`` -0.011 ns, ``test_clk`` hold -0.038 ns at the fast corner),
the routing stage to 21:41 and the ECO stage from 21:41.
The ECO stage's second round padded 14 hold endpoints, buffered 20 weak
drivers and removed 2 surplus hold cells. The stage ended at 00:00 (138
minutes, two rounds); in each round an antenna pass that found no violation
still routed again, as ``repair_antennas`` gave true.
Its own measure (merged constraints, ``eco/misses.rpt``):

.. code-block:: text

   figure                              route       eco
   setup worst ns, slow               -3.362    -0.231
   setup total ns, slow             -2134.608   -2.377
   setup endpoints, slow                2234        18
   hold worst ns, slow                -0.256     0.126
   hold worst ns, fast                -0.341    -0.021
   hold endpoints, fast                   60         1

It left no slew, capacitance or fanout pin and no antenna net by
``check_antennas``. Its 18 setup endpoints and 1 hold endpoint were not
read further, and the sign-off's modes were not run on them.

The routing stage added 2,360 diodes at SRAM inputs and 384 at gates that
SRAM outputs drive, after its last load repair and before its last global
route, and legalized only them. On the placement of this build the same
procedure moved the diodes 23 um on average and 47.5 um at most from their
pins, and put the half-perimeter wire length up by 1%. The global routes
had no overflow, and the detailed router left no marker after two antenna
repair rounds. ``check_antennas`` found 3 nets over the rule at the end of
the routing stage (``reg_core_cfg[192]``, ``net36472``, ``net33039``), which
the ECO stage repairs again. The routing stage's timing report
(``route/timing.rpt``, merged constraints, before the ECO stage):

.. code-block:: text

   clock          setup_ns     tns_ns  hold_slow  hold_fast
   cap_hd_clk        1.633      0.000     -0.076     -0.185
   core_clk         -1.983   -908.082     -0.256     -0.341
   hclk             -3.211   -924.867      0.241      0.041
   test_clk         12.488      0.000     -0.256     -0.341
   vo_hd_clk        -0.568     -0.928      0.386      0.099

The ``hclk`` figure is recovery from ``hresetn`` into ``reg_core_stat``
flops, which the ECO stage's reset pin move works.

The ECO stage's first round added 12 diodes at SRAM inputs whose nets its
edits changed (9 SRAM pins over a limit got a buffer beside them), and its
second round none. The first round's own measure (merged constraints):
5 slew and 8 capacitance pins at the slow corner, setup -0.585 ns at 24
endpoints, hold 0.125 ns at the slow corner and 0.002 ns at the fast.

Strict antenna check
--------------------

``scripts/antenna_strict.py`` on a GDS streamed from the routing stage's
database with the flow's own stream commands, in a scratch folder, at
8 threads, 21:50 to 22:29 (38 minutes):

.. code-block:: text

   FAIL: 8 gates, 2 at Ant.b_Metal2, 4 at Ant.b_Metal3, 8 at Ant.b_Metal4,
   8 at Ant.b_Metal5, 8 at Ant.b_TopMetal1, 8 at Ant.b_TopMetal2

No gate inside an SRAM is over the limit, and none on a net with an SRAM
pin. The 8 gates are the two gates of each of four standard cell inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Net
     - Ratio (worst layer)
     - ``check_antennas`` at the routing stage
   * - ``hold44794/A`` (``sg13g2_dlygate4sd3_1``)
     - ``reg_core_cfg[192]``
     - 300.6 (296.7 of it on Metal2)
     - over the rule
   * - ``place32681/A`` (``sg13g2_buf_2``)
     - ``net36472``
     - 290.8 (289.1 on Metal3)
     - over the rule
   * - ``place33036/A`` (``sg13g2_buf_1``)
     - ``net33039``
     - 255.8 (187.2 on Metal3, 66.6 on Metal4)
     - over the rule
   * - an input of ``u_vo_cfg_crossing.hold[26]_sg13g2_dfrbpq_1_Q`` (``sg13g2_sdfrbpq_2``)
     - not told apart from the cell's other inputs
     - 200.7 (176.3 on Metal3, 18.8 on Metal4)
     - within the rule

The first three are the nets that ``check_antennas`` still found at the end
of the routing stage. The fourth is a driver that only Metal5 joins, which
``check_antennas`` counts from Metal1. ``signoff help closing`` says that a
ratio up to 220 may stand in this reading; the check still lists it as a
miss.

The same check on a GDS streamed the same way from the database that the
ECO stage saved after its first round, at 8 threads, 23:03 to 23:42
(39 minutes):

.. code-block:: text

   FAIL: 2 gates, 2 at Ant.b_Metal4, 2 at Ant.b_Metal5, 2 at Ant.b_TopMetal1,
   2 at Ant.b_TopMetal2

The four inputs over the limit on the routing stage's database are within
it. The two gates are the input of the hold delay cell ``hold44331``
(``sg13g2_dlygate4sd3_1``) on the input port net ``m_axi_rdata[92]``, at
201.2 (178.0 of it on Metal3, 17.2 on Metal4). The net has no driver inside
the block, and no diode. No gate inside an SRAM, and none on a net with an
SRAM pin, is over the limit.

Not run
-------

The finish stage, ``make signoff`` and the own checks on the finished
database, the hand-off views and the strict check on the finished GDS were
not run on this build, for want of time. The
picture (``antenna-1.png``) is the routing stage's GDS.
