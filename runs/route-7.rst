Registered register port and the ECO stage
==========================================

The whole design from synthesis to the routed database (``make gds``,
8 threads, empty build folder), with the register port's wait state
(2d75da4), followed by the ECO stage of e6b283c. The ECO stage's database
failed LVS with 23 opens, so the finish stage reads the routed database again
(b7810ec), and ``make signoff RECORD=1`` ran on that, at commit b7810ec, on the
same build, whose stages up to routing make kept by their input hashes.

Register port
-------------

In release 1.0 the register port's combinational read multiplexer, from
registers spread over the die to the ``hrdata`` pins, missed its 4.7 ns
budget by 7.34 ns, and at the global-route stage of that flow it stopped
``repair_timing`` at -1.76 ns with 601 endpoints failing, because the worst
endpoint (``hrdata[18]``, -4.80 ns) could not be mended. With ``hrdata`` and
``hreadyout`` driven from flops and ``hwdata`` captured first (doc/plan.rst,
Register port), the same stage started at -3.73 ns on 464 endpoints and
closed them all:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   |  StTNS | EnTNS | Viol | Worst
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -3.727 | -386.5 | -273.8 |  464 | u_read_path.u_prefetch.line_remain[28]
   final|       3 |     163 |       54 |      0 |  45 | +0.1% |  0.004 |  -81.8 |   0.0 |    0 | u_write_engine.s2_sum[19]

The clock tree stage gave core_clk +0.031 ns, hclk +0.465 ns and
vo_hd_clk +0.320 ns at placement parasitics, and the routing stage's own
extraction, scaled per corner, gave:

.. code-block:: text

   clock          setup_ns     tns_ns  hold_slow  hold_fast
   cap_hd_clk        1.861      0.000     -0.135      0.013
   core_clk         -0.412     -0.733     -0.022     -0.089
   hclk              0.467      0.000      0.276      0.053
   test_clk         15.301      0.000     -0.135     -0.089
   vo_hd_clk         0.256      0.000      0.382      0.094

ECO stage
---------

The ECO stage measured the routed database on that extraction, repaired it
and routed the changed nets again (``build/guntur_frc/eco/misses.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure (merged constraints)
     - Routed
     - After the ECO stage
   * - slew pins, slow / fast
     - 155 / 2
     - 4 / 1
   * - capacitance pins, slow / fast
     - 43 / 25
     - 7 / 1
   * - drivers over the fanout limit
     - 4
     - 0
   * - setup, slow: worst, total, endpoints
     - -0.412 ns, -0.964 ns, 3
     - -0.312 ns, -0.823 ns, 7
   * - hold, slow: worst, endpoints
     - -0.135 ns, 11
     - -0.073 ns, 2
   * - hold, fast: worst, endpoints
     - -0.089 ns, 4
     - -0.168 ns, 2

It added 76 buffers on 161 nets and 35 hold buffers, resized 32 cells,
split the four flag-line clock nets, and routed 595 nets again. The detailed
router left no marker after two antenna passes. The whole stage took about
47 minutes, 40 of them in three detailed routes.

A second round, meant for the misses that the first round's Steiner-planned
buffers put back, stopped at once with EST-0104 (inconsistent parasitics
state) after reading the first round's extraction, so the committed stage
runs one round. A first try that repaired on global routes
(``est::set_parasitics_src global_routing``) stopped with RSZ-0074, and one
that kept ``global_route -start_incremental`` from the saved guides stopped
with GRT-0703 in ``repair_timing``, because those guides predate the antenna
diodes. The committed stage routes globally from scratch after the repair.

Sign-off of the ECO stage's database
------------------------------------

The sign-off's verdict on the ECO stage's database is SIGNOFF OPEN, and LVS
fails. Passed: design, bench, size,
placement, structure, antenna, grid, equivalence, coverage, macros,
crossings (after the entry below), corners, gate simulation, constraints,
SDC, exceptions (after the fix below), power and mutants (28 of 30 and 19 of
20; survivors 0, 1 and 92, as before). The rest:

.. code-block:: text

   fail setup/hd/slow_1p08V_125C: -0.11328 ns (at least 0), u_write_engine.job_cam[1]_sg13g2_dfrbpq_1_Q/Q
        to u_axi_master.w_req_data[96]_sg13g2_dfrbpq_1_Q/D; 6 of 37294 endpoints miss, by 0.5107 ns in all
   fail hold/hd/slow_1p08V_125C: -0.07278 ns (at least 0), g_capture[2].fe_wr_data[15]_sg13g2_dfrbpq_1_Q/Q
        to g_capture[2].u_queue.u_ram.u_macro/A_DIN[15]; 1 of 36580 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.16777 ns, u_vo_cfg_crossing.acknowledge to u_vo_cfg_crossing.u_ack_sync.meta;
        2 of 55786 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.17681 ns, vo1_data_sg13g2_dfrbpq_1_Q_9/Q to vo1_data[4]; 23 of 314 endpoints
   fail slew/hd/slow_1p08V_125C: 4 pins over; worst u_read_path.u_staging.g_bank[0].u_ram.u_macro/A_DIN[61] 1.307 ns
        (at most 0.5952)
   fail capacitance/hd/slow_1p08V_125C: 7 pins over; worst fanout42383/X 389 fF (at most 300)
   fail clocks slew/hd/typ_1p20V_25C: 471.99 ps (at most 150), cfg_cam_base[46]_sg13g2_dfrbpq_1_Q/CLK; 11 of 18300 pins
   fail parasitics slow_1p08V_125C: 23 of 80427 loaded nets have no or partial parasitics: clknet_1_0__leaf_clk_vo, ...

hd and sd give the same setup and hold figures. The fast corner passes setup
and hold in hd and sd. The port register skew, which failed in the second
routed run (0.84 ns), now passes.

The 23 nets with partial parasitics are output tree nets under the
double-width rule. The routed database before the ECO stage passes the same
item (``signoff run --only parasitics`` on it), so the ECO stage's global
route from scratch and detailed route left them so. Whether they are open or
only extracted in pieces was settled by LVS:

.. code-block:: text

   fail opens: 23 opens: clknet_5_18_0_clk_vo_regs is in 2 pieces, the smallest with clkbuf_5_18_0_clk_vo_regs/X
        (2037.36, 916.65), clkload1978/A (2030.88, 920.43), clknet_5_20_0_clk_vo_regs is in 2 pieces, ...

The routing item failed as well (4 of 9), and IR drop passed. DRC was not
run to its end on this database. The ECO stage therefore leaves the output tree open
where it routes the design globally from scratch: the double-width nets get
new guides, and the detailed router does not join their old wires to the new
pieces. The finish stage reads the routed database until the stage keeps the
saved guides of the nets that it leaves alone.

Own checks
----------

- Clock report: FAIL. Routed, hd, slow corner, least, mean and greatest
  insertion and skew (ns): core 2.854, 3.301, 3.835, 0.981; capture 2.643,
  2.937, 3.398, 0.755; output 2.175, 2.398, 2.823, 0.649; register 2.199,
  2.513, 3.072, 0.873. At the fast corner only the register tree misses the
  skew (0.611 ns).
- Mux switching: FAIL at the slow corner. The output mux gives a 0.323 ns
  high pulse at switches, against 3.030 ns. The capture mux (6.625 ns) and
  both muxes at the fast corner (6.684 and 3.327 ns) pass. The netlist and
  extraction of the routed database before the ECO stage give the same
  0.323 ns, so the runt comes from the routing stage's layout. Its cause was
  not traced.
- Scan shift: PASS through all eight chains, and its broken case is rejected.
- Reset check: FAIL. ``scan_out[7]`` is unknown from the start until
  421.3 ns, 11.6 ns after the last reset is released. Chain 7 ends on
  ``u_vo_stat_crossing.hold[31]``, a word crossing's hold register, which has
  no reset and loads only on the first gated output clock edge after
  ``vo_rst_n`` ends. The scan script kept synchronizer first stages and SRAM
  capture flops off chain ends, but not flops without reset. The register
  port change added 66 scan flops, and the new placement put this flop last.
- The bad cases of the reset and mux checks are rejected.

How the figures were taken
--------------------------

The first run of the ECO stage (two rounds, commit 4be0c0e) saved its
database after round 1 and then stopped with EST-0104. That database was
taken through the finish stage's commands by hand, and the sign-off and the
own checks above ran on it. A rerun of the one-round stage of e6b283c by make
was stopped once LVS had failed. The first sign-off run on it was killed by
the kernel for memory (8.9 GB) after its mutants item, and its DRC, LVS, IR,
routing, size and goals items were run again on their own.

Sign-off of the routed database
-------------------------------

``make signoff RECORD=1`` at b7810ec, on the routed database (the finish
stage reading the routing stage's database), wrote runs/signoff.csv and ended
SIGNOFF OPEN: 25 items passed, and slack, clocks and electrical are open.
Passed: design, size, bench,
placement, structure, antenna, grid, equivalence, crossings, macros,
coverage, parasitics, corners, gate simulation, power, mutants (28 of 30 and
19 of 20), routing, constraints, exceptions, SDC, IR drop (0.16% on VDD,
0.12% on VSS), LVS and DRC (without the kit's extra rules). Open:

.. code-block:: text

   fail setup/hd/slow_1p08V_125C: -0.4122 ns (at least 0), u_read_path.u_prefetch.track_read[0]_sg13g2_dfrbpq_1_Q/Q
        to u_read_path.u_staging.g_bank[2].u_ram.u_macro/A_ADDR[7]; 2 of 37294 endpoints miss, by 0.7331 ns in all
   fail hold/hd/slow_1p08V_125C: -0.1349 ns, g_capture[2].fe_wr_data[10] to g_capture[2].u_queue.u_ram.u_macro/A_DIN[10];
        11 of 36580 endpoints miss
   fail hold/hd/fast_1p32V_m40C: -0.089399 ns, r_beat_data[73] to u_read_path.u_staging.g_bank[3].u_ram.u_macro/A_DIN[9];
        4 of 36580 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.045335 ns, hrdata_sg13g2_dfrbpq_1_Q_25/Q to hrdata[6]; 24 of 314 endpoints
   fail slew/hd/slow_1p08V_125C: 155 pins over; worst 5.847 ns (at most 2.507)
   fail capacitance/hd/slow_1p08V_125C: 43 pins over; worst reg_core_cfg[190]_sg13g2_inv_1_Y/Y 632.4 fF (at most 300)
   fail fanout/hd/slow_1p08V_125C: 4 pins over; clkbuf_0_u_pixel_path.u_motion_detector.g_flag_line[0].gated_clk/X 16
   fail clocks slew/hd/typ_1p20V_25C: 554.98 ps (at most 150), u_vo_cfg_crossing.acknowledge_sg13g2_dfrbpq_1_Q/CLK;
        12 of 18300 pins over

sd gives the same figures as hd. Port register skew passes in every mode.

Own checks on the final netlist: the scan shift passes through all eight
chains; the clock report fails (hd slow: core 2.854 to 3.833 ns, skew
0.979 ns; capture 0.766 ns; output 0.630 ns; register 0.898 ns; at the fast
corner only the register tree misses, 0.627 ns); the mux check fails at the
slow corner with the same 0.323 ns runt at the output mux; the reset check
fails on ``scan_out[7]`` as above. Each check's bad case is rejected. (An
earlier version of this record listed the AXI4 valid outputs as unknown too.
That list came from the reset check's bad case, in which ``core_rst_n`` is
never asserted and which must fail.) The hand-off views (``make views-write``,
``check-views``, ``views-bad``) were built on this database: all eight checks
pass and every broken view is rejected.

What to try next: repeat the load repair after the routing stage's last
global route; keep the ECO stage's global routing incremental, from guides
rewritten after the antenna diodes, so that the output tree keeps its wires;
trace the output mux runt and the reset check's unknown.

Causes traced later
-------------------

Both own-check failures were traced on this run's data after it was
recorded.

The output mux runt comes from the clock tree stage. The tree builder takes
each mux AND gate for a clock gate and balances the mux's own select flops
against the whole tree behind it, with 26 ``sg13g2_buf_16`` delay buffers
(2.888 ns at the slow corner) on each input. The enable flop, clocked on the
falling edge, then changes 3.54 ns after the clock fell at the gate, in a
low phase of 3.297 ns, so the enable reaches ``u_vo_mux.u_and0/B`` 0.243 ns
after the gate clock has risen. The flow could not see it, because the
enable-to-output arc of the AND gates is cut for the repair, and the hd and
sd modes hold the enables by case analysis. With the arc enabled, the
timer's inferred clock gating check on ``u_vo_mux.u_and0/B`` reads
-0.651 ns on the routing stage's extraction. A simulation of the check's
cone with those buffers cut out gave a narrowest pulse of 3.497 ns. The
clock tree stage now removes them, and the routing stage reports the
gating checks.

The reset check's unknown is ``scan_out[7]``, explained above. The scan
script now also keeps flops without reset off chain ends. The check's
testbench also left ``m_axi_bvalid`` and ``m_axi_rvalid`` unknown until the
core reset ended, although the port takes responses once ``hresetn`` is
released. No watched output showed it, since nothing made a request in that
window, but the protocol state went unknown. The testbench now holds both
valids low from the start, as a slave with nothing outstanding does.

The sign-off's crossings item first failed on 33 paths from ``hresetn`` to
the new ``hrdata`` and ``hreadyout`` flops, which the register port resets
from ``hresetn`` directly. They were added to the existing ``hresetn``
entry, with its reason, and crossings then passed (14 of 14).
