Release 1.1 run
===============

``make signoff RECORD=1`` from a clean checkout of commit d7d2f7c, with an
empty build folder (8 threads), followed by ``signoff run
signoff/guntur_frc.toml --release`` on the same build with its own output
folder. It is the first release with the ECO stage in the chain that ``make
signoff`` builds. Synthesis to the GDS took 2 hours 45 minutes (03:59 to
06:43 UTC): 89 minutes in the routing stage and 43 in the ECO stage. The
sign-off took 26 minutes and the own checks 32, side by side. CI runs beside
it slowed the stages before routing.

The commit carries these changes against route-7 (b7810ec):

- The clock tree stage removes the tree builder's delay buffers from the
  glitch-free muxes' own flops, which caused route-7's runt.
- The scan script keeps flops without reset off chain ends, which caused
  route-7's unknown ``scan_out[7]``.
- The routing stage repairs slew and load again after its hold repair, and
  reports each mux enable against its gate clock.
- The ECO stage routes the double-width nets afresh (runs/eco-1.rst), and
  the finish stage reads its database.
- The flow constraints budget every output against the tester.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical

Passed: design, size, bench (21 of 21), placement, structure, grid,
equivalence, crossings, coverage (lines 97.8%), macros, parasitics, corners,
power (125.9 mW), gate simulation, mutants (28 of 30 and 19 of 20),
routing, constraints, exceptions, SDC, IR drop (0.149% on VDD, 0.120% on
VSS), LVS, DRC (without the kit's extra rules), RTL and goals. The antenna
item fails because it is not on the pending list. The ``--release`` run
gives the same items against the release bars (see below).

.. code-block:: text

   fail nets: 1 nets break an antenna rule: u_read_path.u_scheduler.start_stamp[51]_sg13g2_a22oi_1_B2_Y_sg13g2_and2_1_B_X
        on Metal2 at fanout43423/A (ratio 379.14, at most 200.00)
   fail setup/hd/slow_1p08V_125C: -0.37292 ns, g_capture[0].u_queue.rd_valid_sg13g2_dfrbpq_1_Q/Q to cq_data[9]_sg13g2_dfrbpq_1_Q/D;
        39 of 37294 endpoints miss, by 4.687 ns in all
   fail hold/hd/slow_1p08V_125C: -0.01195 ns, g_capture[2].fe_wr_data[2] to g_capture[2].u_queue.u_ram.u_macro/A_DIN[2]; 1 of 36580
   fail removal/shift/fast_1p32V_m40C: -0.19401 ns, core_rst_n to u_clock_reset.u_axi_reset.meta_sg13g2_dfrbpq_1_Q/RESET_B; 2 of 17731
   fail slew/hd/slow_1p08V_125C: 3 pins over; worst u_read_path.u_staging.g_bank[0].u_ram.u_macro/A_DIN[14] 0.835 ns (at most 0.5952)
   fail capacitance/hd/slow_1p08V_125C: 5 pins over; worst fanout43467/X 314.3 fF (at most 300)
   fail port_skew/hd/slow_1p08V_125C/core_clk: 0.61596 ns (at most 0.5), r_beat_data[78] at 3.849, mean 3.233; 102 of 694 port registers over
   fail port_skew/hd/slow_1p08V_125C/cap_hd_clk: 0.54789 ns (at most 0.5); 16 of 64 port registers over
   fail port_skew/shift/slow_1p08V_125C/test_clk: 2.5067 ns (at most 1.2), u_clock_reset.u_vo_mux.u_reset0.meta at 0.8718, mean 3.378;
        8 of 18297 port registers over
   fail slew/hd/typ_1p20V_25C: 517.14 ps (at most 150), g_capture[2].u_front_end.lane[11]_sg13g2_dfrbpq_1_Q/CLK; 9 of 18300 pins over

sd gives the same setup, hold and electrical figures as hd. The fast corner
passes setup and hold in hd and sd, and shift passes hold at every corner
except the single slow endpoint above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Route-7 (b7810ec)
     - Release 1.1 (d7d2f7c)
   * - setup, hd and sd, slow
     - -0.412 ns, 2 endpoints, TNS -0.73 ns
     - -0.373 ns, 39 endpoints, TNS -4.69 ns
   * - hold, hd and sd
     - slow -0.135 ns (11), fast -0.089 ns (4)
     - slow -0.012 ns (1), fast passes
   * - shift
     - hold -0.135 ns (slow), output hold -0.045 ns (fast)
     - hold -0.012 ns (slow), removal -0.194 ns (fast, 2 endpoints),
       output hold passes
   * - slew, capacitance, fanout (hd, slow)
     - 155, 43 and 4 pins
     - 3, 5 and 0 pins
   * - clock pin slew, typical
     - 555 ps on 12 pins
     - 517 ps on 9 pins
   * - port register skew
     - passes
     - core_clk 0.616 ns and cap_hd_clk 0.548 ns against 0.5; test_clk
       2.507 ns against 1.2 in shift
   * - antennas
     - pass
     - 1 net at a ratio of 379
   * - DRC, LVS, IR
     - clean, 0.16% / 0.12%
     - clean, 0.149% / 0.120%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux pulse width
     - PASS at both corners. Narrowest at the slow corner 3.238 ns on the
       output mux (limit 3.030) and 6.614 ns on the capture mux (limit
       6.061); at the fast corner 3.317 and 6.684 ns.
   * - reset check
     - PASS, no control output unknown after reset
   * - scan shift
     - PASS, 8 chains of 2286 or 2287 flops, none lost
   * - clock report
     - FAIL, see below
   * - floorplan check
     - PASS
   * - bad cases
     - each rejected

Clock trees, hd, from ``make clock-report`` (least, mean and greatest
insertion, and skew, in ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow corner
     - Fast corner skew
   * - core
     - 2.859, 3.325, 3.982, skew 1.123
     - 0.746
   * - capture
     - 2.631, 2.917, 3.433, skew 0.803
     - 0.604
   * - output
     - 2.519, 2.693, 3.046, skew 0.527
     - 0.315
   * - register
     - 2.149, 2.495, 3.278, skew 1.129
     - 0.806

Diagnosis
---------

The mux runt and the reset check's unknown are gone, as the clock tree
stage and the scan script now intend. The routing stage's added load repair
took the slew misses entering the ECO stage from 155 to 3, and the ECO stage
left 3 slew and 5 capacitance pins.

The worst setup path is the ECO stage's own work. ``fanout43459``, an
``sg13g2_buf_1`` that its load repair added, drives 222 fF at 1.41 ns of
slew (1.31 ns), behind a flop that already drives 215 fF at 1.35 ns. The
repair planned both nets on Steiner trees. A run on route-7 without that
buffer met setup in the flow (runs/eco-1.rst), and the ECO stage now keeps
it out (b41c8e5).

The routing stage itself ended at -0.924 ns (113 endpoints) in its own
extracted timing, against -0.412 ns in route-7. Its worst path there runs
from a configuration register behind the core crossing's clock gate through
six hold delay cells (about 4.4 ns) that the clock tree stage's hold repair
placed, because the gated configuration registers are clocked about 0.5 ns
before the prefetch registers that they feed. Whether the second load
repair added to it was not isolated.

The shift port skew miss comes from the change that cured the runt. The
clock tree stage took the delay buffers off every flop inside each mux, its
reset synchronizers included, which keeps those on the enable flops' clock
for the recovery of the falling-edge enables. The synchronizers take the
reset ports, so the sign-off counts them as port registers, now clocked
2.5 ns before the test clock's mean arrival.

The ECO stage's two antenna passes left one net over the ratio, and the
stage now allows three (3936c86).

The ``--release`` run
---------------------

``signoff run signoff/guntur_frc.toml --release --out build/signoff-release``
on the same build:

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 25 passed; failed: antenna, slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars nothing may stand open, so slack, clocks and
electrical fail as well, with the same figures as above. The record item
passes here (21 of 21 figures match ``runs/signoff.csv``). Lock was not
applicable in this checkout, since the sign-off had nothing there to compare
the limits file with, so the limits were not compared in either run.

Hand-off views
--------------

``make views-write check-views views-bad`` on this build: all eight views
pass their checks, and each check rejects its broken view, as does the
flow's own abstract.

.. image:: release-1.1.png
   :width: 600

What was not run
----------------

The kit's extra DRC rules were left out, as for every release of this size.
Density was not checked. The SRAMs are black boxes in DRC and LVS.
