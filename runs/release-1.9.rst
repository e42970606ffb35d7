Release 1.9: the layout with regrouped clock loads, finished, antenna stage, signed off
=====================================================================================

The layout of commit c554ec3 through the routing stage at 8 threads
(runs/route-8.rst), with the ECO stage run at commit 5331aee (its flow files
equal c554ec3's) and the antenna stage and finish at commit ca27e07.
``make signoff RECORD=1`` ran on it at ca27e07 from 09:52 UTC, with the
project's own checks and the views beside it. The ECO stage took 108 minutes
in two rounds, the antenna stage about 30 minutes, the finish stage 2 and
the sign-off 57.

.. image:: release-1.9.png

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 27 passed; failed: clocks;
   open: goals

- The clocks item failed only on its pending row: "nothing fails under the
  pending row guntur_frc:clocks: remove the row". The row is removed, and
  ``signoff run --only clocks`` on the same build with the row removed gave
  ``PASS clocks 33 of 33 items passed``.
- Port register skew passes on every clock, mode and corner: ``cap_hd_clk``
  0.144 ns slow and 0.114 ns typical (release 1.8: 0.732 and 0.580),
  ``core_clk`` 0.199 ns, ``hclk`` 0.125 ns, ``test_clk`` in ``shift``
  0.910 ns against 1.2.
- Slack passes, 63 of 63: setup 0.023 ns (hd, slow, ``cfg[16]`` into the
  raster's ``sav_before[11]``), 0.057 ns in sd; hold 0.057 ns at the fast
  corner and 0.105 ns at the slow corner; recovery 0.848 ns; removal
  0.120 ns (shift, fast).
- Electrical passes: 0 slew, capacitance and fanout pins over (worst
  capacitance 298.8 fF against 300).
- Goals stay open: capture throughput 284.6 Mpixel/s against 288.
- Grid, antenna, DRC (without the kit's extra rules), LVS, routing,
  parasitics, IR drop (0.264% VDD, 0.120% VSS), power (140.9 mW), bench
  (21 of 21), gate simulation (24 of 24) and mutants (29 of 30, 19 of 20)
  pass.

Own checks
----------

- Strict antenna check of the finished GDS: ``PASS: no item at any rule``.
- Clock report on the antenna stage's database, hd slow, greatest insertion
  and skew in ns (release 1.4 in brackets): core 3.417, 0.628 (3.916,
  0.814); capture 3.595, 0.574 (3.798, 0.483); output 3.316, 0.527 (3.826,
  0.653); register 3.500, 0.508 (3.649, 0.595). At the fast corner the skew
  is 0.268 to 0.340 ns. The report fails: every tree misses 2.7 ns of
  insertion, and the core tree misses 0.6 ns of skew by 0.028 ns. The
  capture tree's skew is over release 1.4's 0.483 ns.
- Floorplan, reset paths, hresetn timing, four-state reset, mux pulse width
  and scan shift pass; each bad case is rejected.
- Views: 8 of 8 pass and every bad view is rejected.

Antenna stage
-------------

``check_antennas`` leaves out the metal inside an SRAM behind its input. On
this layout the stage, with that metal counted, found one net over:
staging bank 0's ``A_DIN[11]`` (net43289), the input that the strict check
of the routing stage's GDS had read at 201.6. It added one diode and routed
again: 0 nets over, 0 router markers. Its first run left the fill's supply
pins on no net, which the sign-off's grid item caught (314,690 pins); the
stage now ties them and checks it (commit ca27e07).

Not done
--------

- The capture tree's skew (0.574 ns) is over release 1.4's figure, and the
  core tree's (0.628 ns) over the 0.6 ns target. The latest core sinks sit
  behind the ECO stage's far-sink buffer ``clkbuf_far_9``
  (``slot_data[183]`` at 3.417 ns); the earliest are the
  ``u_core_stat_crossing`` hold flops at 2.789 ns. Not changed.
- The ECO stage's and the routing stage's antenna loops put the fill back
  without ``global_connect`` when a pass adds no diode; the antenna stage
  ties the fill after them. Not changed in those stages.
