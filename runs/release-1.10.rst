Release 1.10: release 1.9's layout with the clock trees' early branches padded, signed off
=========================================================================================

The layout of commit c554ec3 through the routing stage at 8 threads
(runs/route-8.rst), with the ECO stage run at commit 5331aee (its flow files
equal c554ec3's), and the new skew stage, the antenna stage and the finish
at commit 3e1af62, each at 8 threads, in a copy of release 1.9's build
folder. ``make signoff RECORD=1`` ran on it at 3e1af62 from 17:27 UTC, with
the project's own checks and the views beside it. The skew stage took
39 minutes, the antenna stage 25, the finish stage 2 and the sign-off
78 (a CI rehearsal ran beside it).

.. image:: release-1.10.png

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN guntur_frc (not signed off): 28 passed; open: goals;
   not applicable: frozen, rebuilt, levels, faults, record

- Only the goals stay open: capture throughput 284.6 Mpixel/s against 288
  (``signoff/pending``, ``guntur_frc:goals``). Every other item passes.
- Slack passes, 63 of 63: setup 0.026 ns in hd and 0.057 ns in sd at the
  slow corner; hold 0.049 ns at the fast corner and 0.161 ns at the slow
  corner in every mode; recovery 0.807 ns (hd, slow); removal 0.167 ns
  (shift, fast).
- Clocks pass, 33 of 33. Port register skew at the slow corner: ``core_clk``
  0.184 ns, ``cap_hd_clk`` 0.168 ns (typical 0.131 ns), ``cap_sd_clk``
  0.175 ns, ``vo_hd_clk`` 0.018 ns, ``hclk`` 0.126 ns; ``test_clk`` in
  ``shift`` 1.020 ns against 1.2 (release 1.9: 0.910 ns), at the output
  mux's reset synchronizer flop. Worst clock pin slew 111.7 ps.
- Electrical passes: 0 slew, capacitance and fanout pins over (worst
  capacitance 298.8 fF against 300, at ``place26533/X``).
- Grid, antenna, DRC (without the kit's extra rules), LVS, routing (0
  violations, 6.16 m of wire), parasitics, IR drop (0.264% VDD, 0.120% VSS),
  power (141.9 mW), bench (21 of 21), gate simulation (24 of 24) and mutants
  (29 of 30, 19 of 20) pass.

Own checks
----------

- Strict antenna check of the finished GDS: ``PASS: no item at any rule``.
- Clock report on the antenna stage's database (least, mean and greatest
  insertion, and skew, in ns; release 1.4's greatest insertion and skew in
  brackets):

  .. list-table::
     :header-rows: 1

     * - Tree
       - hd, slow
       - hd, fast
       - shift, slow
     * - core
       - 3.017, 3.203, 3.421, skew 0.404 (3.916, 0.814)
       - skew 0.299 (0.488)
       - 3.263 to 3.668, skew 0.404
     * - capture
       - 3.226, 3.392, 3.598, skew 0.372 (3.798, 0.483)
       - skew 0.240 (0.407)
       - 3.472 to 3.845, skew 0.372
     * - output
       - 2.912, 3.038, 3.316, skew 0.404 (3.826, 0.653)
       - skew 0.262
       - 3.151 to 3.555, skew 0.404
     * - register
       - 3.146, 3.286, 3.500, skew 0.354 (3.649, 0.595)
       - skew 0.229
       - 3.389 to 3.743, skew 0.354

  Every tree meets the 0.6 ns skew target in every mode at both corners, and
  every tree's skew and greatest insertion are under release 1.4's. The
  report fails only on insertion: every tree misses 2.7 ns at the slow
  corner (3.063 to 3.598 ns in hd and sd, 3.555 to 3.845 ns in shift).
- Floorplan (53.3%), reset paths, hresetn timing, four-state reset, mux
  pulse width (slow 6.624 and 3.247 ns, fast 6.684 and 3.317 ns, limits
  6.061 and 3.030 ns) and scan shift pass; each bad case is rejected. The
  clock report is the only own check that fails, on insertion alone, so
  ``make signoff`` exits with an error.
- Views: 8 of 8 pass and every bad view is rejected.

Skew stage
----------

On the ECO stage's extraction, with the merged constraints at the slow
corner (capacitance scaled by 1.12, so the figures run a little above the
clock report's), the trees read core 3.122 to 3.757 ns (skew 0.634),
capture 3.314 to 3.925 (0.610), output 3.080 to 3.640 (0.560) and register
3.283 to 3.817 (0.534). The stage put in 48 pads on 39 branches: 45
``sg13g2_buf_16``, 2 ``sg13g2_buf_8`` (at clock gate outputs) and one
``sg13g2_buf_4`` beside an early leaf load. Among them: the capture tree's
``clk_cap`` chain (one pad), then its three leaves (two pads each), which
hold the ``u_cap_cfg_crossing`` flops and capture front end 2's early
flops; in the core tree, among others, the branch
``clknet_3_7_0_u_core_stat_crossing.src_gclk`` of the
``u_core_stat_crossing`` hold flops. One planned branch of the output tree
(``clknet_1_0_0_clk_vo_regs``) got no pad: its first pad took a register
past the ceiling or the setup slack under its floor, and was taken out
again. The pads left no hold miss, so no delay cell
went in. 88 nets were routed again: 0 overflow, 0 router markers. On its own
extraction the stage read core 0.422 ns, capture 0.396, output 0.433 and
register 0.367 of skew, setup 0.026 ns, hold 0.161 ns slow and 0.049 ns fast,
and 0 slew, capacitance and fanout pins.

A dry run on the same database with placement estimates for the changed
nets gave the same 48 pads. An earlier dry run, which padded without the
0.02 ns setup floor, left 17 hold misses (worst -0.053 ns at the fast corner,
``core_stat`` into ``u_core_stat_crossing.hold``) and setup 0.016 ns.

Antenna stage
-------------

With the SRAM inputs' own metal counted, one net was over before repair, as
in release 1.9; the stage added one diode and routed again: 0 nets over, 0
router markers, 0 supply pins on no net.

Not done
--------

- Every tree still misses the 2.7 ns insertion target. The core tree's
  latency balancer cause (about 1 ns of delay buffers against the clock
  gates' subtrees) was not changed.
- ``test_clk`` port register skew in ``shift`` rose from 0.910 to
  1.020 ns (limit 1.2): the pads delay the trees' early registers, while the
  output mux's input-0 flops stay early. Not changed.
- The skew stage repairs no antenna itself; the antenna stage after it
  checks every net.
