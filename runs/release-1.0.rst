Release 1.0 run
===============

``make signoff RECORD=1`` from a clean checkout of commit a45a2a4, with an
empty build folder (8 threads), followed by ``signoff run
signoff/guntur_frc.toml --release`` on the same build. This is the sixth
routed run. Synthesis to the GDS took 107 minutes (16:19 to 18:06 UTC), 87
of them in the routing stage.

The routing stage's own timing, now read from its extracted SPEF with the
capacitance scaled per corner, agreed with the sign-off: core_clk -9.358 ns
and vo_hd_clk -10.206 ns at the slow corner in the flow (merged constraints),
against -9.358 ns (sd) and -10.206 ns (hd) in the sign-off.

What came out
-------------

The clock tree stage ended close to closure (placement parasitics, slow
corner): setup core_clk -0.135 ns, hclk +0.110 ns, vo_hd_clk +0.077 ns, hold
-0.035 ns at worst. The routed design did not keep that. The sign-off reads:

.. code-block:: text

   fail setup/hd/slow_1p08V_125C: -10.206 ns (at least 0), u_video_output.cfg[3]_sg13g2_dfrbpq_1_Q/Q
        to u_video_output.u_raster.eav_before[10]_sg13g2_dfrbpq_1_Q/D; 458 of 37158 endpoints miss, by 582.9 ns in all
   fail setup/sd/slow_1p08V_125C: -9.3579 ns (at least 0), u_write_engine.s1_cam[0]_sg13g2_dfrbpq_1_Q/Q
        to u_write_engine.s2_sum[6]_sg13g2_dfrbpq_1_Q/D; 429 of 37158 endpoints miss, by 497 ns in all
   fail output_setup/hd/slow_1p08V_125C: -7.3365 ns (at least 0), u_registers.data_select[5]_sg13g2_dfrbpq_1_Q/Q to hrdata[7]
   fail hold/hd/fast_1p32V_m40C: -0.37577 ns (at least 0), u_video_output.cfg[18]_sg13g2_dfrbpq_1_Q/Q
        to u_video_output.cfg[16]_sg13g2_dfrbpq_1_Q/SCD; 15 of 36448 endpoints miss, by 1.092 ns in all
   fail slew/hd/slow_1p08V_125C: 248 pins over; worst ... 8.733 ns (at most 2.507)
   fail capacitance/hd/slow_1p08V_125C: 84 pins over; worst input34249/X 753 fF (at most 300), place22984/X 741.9 fF

Diagnosis
---------

The worst paths are not long logic. Each runs through one or two weak gates
whose nets the routed design made long: on the sd path a nand2_1 drives a net
of 510 fF (3.95 ns) and the xor2_1 after it takes 8.5 ns on the slope it
receives. The extraction holds 235 nets over 300 fF, against 158 in the
second routed run, and the heaviest are an input port buffer (753 fF) and a
placement buffer (742 fF). The repair at global routing saw these nets within
their limits, so the loads grew between that repair and the routed
extraction. Which of this run's changes (the port buffers, the per-corner
capacitance in the repair, or the trunks) lengthened them was not separated
in this session. The flow has no ECO stage yet that would repair slew, capacitance
and timing on the extracted routes.

This run is therefore worse than the second routed run on setup (-10.21 ns
against -2.68 ns) and hold (-0.376 ns against -0.083 ns), and the second
routed run stays the best routed database of the project.

What was not run
----------------

- The sign-off's DRC, LVS, IR drop and clocks items of both sign-off runs had
  not finished when this record was written, so their results are not here.
  Every other item had finished: design, size, bench, placement, structure,
  grid, antenna, coverage, equivalence, crossings, macros, parasitics,
  corners and power pass, and slack and electrical are open.

- The hand-off views (``make views``) are not in commit a45a2a4 and were not
  built on this database. Their checks were run on the second routed run's
  database only.
- The ECO stage was not run.

Own checks on the final netlist
-------------------------------

From ``make signoff``'s own checks beside the sign-off:

- Reset check: PASS. No control output and no ``scan_out`` is unknown after
  reset, because no chain now ends on a flop that captures an SRAM read port.
- Mux pulse width: PASS at both corners. Narrowest pulses 3.257 ns (output)
  and 6.624 ns (capture) at the slow corner, 3.327 ns and 6.684 ns at the
  fast, against 3.03 ns and 6.061 ns.
- Clock report: FAIL. Routed, hd, slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Least (ns)
     - Mean (ns)
     - Greatest (ns)
     - Skew (ns)
   * - core
     - 2.923
     - 3.414
     - 4.522
     - 1.599
   * - capture
     - 2.427
     - 2.689
     - 3.552
     - 1.125
   * - output
     - 2.688
     - 2.873
     - 3.837
     - 1.150
   * - register
     - 2.339
     - 2.601
     - 3.109
     - 0.771

The register tree meets 0.6 ns of skew at the fast corner only (0.598 ns).
Every tree spread further after routing than at the clock tree stage.
