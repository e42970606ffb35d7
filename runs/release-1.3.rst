Release 1.3 run
===============

``make gds`` and then ``make signoff RECORD=1`` in one clone at 8 threads,
beside ``make views-write check-views views-bad`` on the same build. The
build folder started with only release 1.2's synthesis folder, which was
rebuilt, because the RTL had changed. The commits below came into the clone
between stages, and the routing stage ran three times (see Failed routing
stages). Every stage's inputs are those of commit 539fd44, at which the
sign-off ran. Synthesis ran at 15:31 UTC, the third routing stage from 17:05
to 18:31, the ECO stage until 19:16 (45 minutes), and the sign-off from 19:21
to 19:42, with the own checks beside it.

The commit carries these changes against release 1.2 (5d56f79):

- b3db516: the crossing gap between the two macros of each row is closed to
  cells. Release 1.2 had about 1,000 cells there (raster and output
  configuration flops, capture front end 1, tie cells), and the wires that
  had to leave the gap for a macro channel went round the row's east end:
  the output tree's leaf nets behind the configuration crossing's gate were
  2.7 mm long, with 0.66 to 0.79 ns of wire delay at the fast corner, and
  the tie nets of staging bank 1's BIST pins were 2.5 mm long.
- 889c178: the write engine selects the camera's ring base in its first
  marker stage, a cycle ahead of the ring slot adder. The select, its wires
  from the core configuration crossing and the adder missed setup by
  0.387 ns in release 1.2. The bench, coverage and mutants pass on it
  (21 of 21, 97.8% of lines, 29 of 30 and 19 of 20).
- ce595e7 and 82c4312: the routing stage routes globally from scratch after
  its last repair and stops on overflow.
- 539e555: the ECO stage delays the glitch-free muxes' input-0 flops to 1 ns
  under the mean clock arrival, by at most 1.8 ns at the slow corner
  (``eco: u_clock_reset.u_cap_mux input-0 flops from 0.919 to 2.662 ns
  (mean of all flops 3.703 ns)``, and 0.927 to 2.669 ns for the output mux).

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN guntur_frc (not signed off): 25 passed; open: slack, clocks, electrical

Passed: design, size, bench (21 of 21), placement, structure, grid,
equivalence, RTL comparison, crossings, coverage (lines 97.8%, branches
96.3%), macros, parasitics, corners, power (126.1 mW), gate simulation,
constraints, exceptions, SDC, routing, antennas, mutants (29 of 30 and 19 of
20), IR drop (0.147% on VDD, 0.111% on VSS), LVS, DRC (without the kit's
extra rules), goals.

.. code-block:: text

   fail setup/hd/slow_1p08V_125C: -0.15939 ns (at least 0), u_write_engine.job_cam[0]_sg13g2_dfrbpq_1_Q/Q to
        u_axi_master.w_req_data[73]_sg13g2_dfrbpq_1_Q/D; 12 of 37334 endpoints miss, by 0.9216 ns in all
   fail port_skew/hd/slow_1p08V_125C/cap_hd_clk: 0.50348 ns (at most 0.5), g_capture[2].u_front_end.lane[13]_sg13g2_dfrbpq_1_Q/CLK
        at 3.908, mean 3.405; 14 of 64 port registers over
   fail slew/hd/typ_1p20V_25C: 626.79 ps (at most 150), g_capture[1].u_front_end.lane[10]_sg13g2_dfrbpq_1_Q/CLK; 23 of 18320 pins over
   fail slew/hd/slow_1p08V_125C: 4 pins over; worst u_read_path.u_staging.g_bank[1].u_ram.u_macro/A_DIN[10] 1.733 ns (at most 0.5952)
   fail capacitance/hd/slow_1p08V_125C: 8 pins over; worst u_read_path.u_staging.g_bank[0].u_ram.u_macro/A_DOUT[57] 108.1 fF (at most 64)

Setup and hold from the sign-off, in ns (worst slack; failing endpoints and
their total where setup misses):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical and fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
     - Removal, worst
   * - hd
     - -0.159 (12 endpoints, -0.922)
     - 1.524 and 2.258
     - 0.109
     - 0.168
     - 0.060
     - 0.373 (fast)
   * - sd
     - -0.159 (11 endpoints, -0.864)
     - 1.524 and 2.258
     - 0.109
     - 0.168
     - 0.060
     - 0.373 (fast)
   * - shift
     - 13.2
     - 17.1 and 17.7
     - 0.109
     - 0.149
     - 0.054
     - 0.089 (fast)

The port register skew passes for every clock but ``cap_hd_clk``, including
``test_clk`` in shift (0.851 ns against 1.2 at the slow corner, from
2.798 ns). The clock pin slew at the typical corner is 627 ps on 23 pins.
Electrical misses at the slow corner: 4 slew pins on staging banks 0 and 1's
data inputs and 8 capacitance pins on staging bank 0's read data outputs, no
fanout miss.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (5d56f79)
     - Release 1.3 (539fd44)
   * - setup, hd, slow
     - -0.387 ns, 6 endpoints, TNS -1.17 ns
     - -0.159 ns, 12 endpoints, TNS -0.92 ns
   * - hold, every mode and corner
     - fast -0.128 ns (hd, 13), -0.167 ns (shift, 15); typical -0.061 ns
     - passes (worst 0.054 ns, shift, fast)
   * - slew, capacitance, fanout (hd, slow)
     - 5, 0 and 0 pins
     - 4, 8 and 0 pins
   * - clock pin slew, typical
     - 1002 ps on 36 pins
     - 627 ps on 23 pins
   * - port register skew
     - cap_hd_clk 0.529 ns; test_clk 2.798 ns
     - cap_hd_clk 0.503 ns; test_clk passes (0.851 ns)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - IR drop
     - 0.177%
     - 0.147% (VDD), 0.111% (VSS)
   * - power, wire length
     - 125.6 mW, 6.22 m
     - 126.1 mW, 5.97 m

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux pulse width
     - PASS at both corners: slow 3.257 ns (output mux, limit 3.030) and
       6.624 ns (capture mux, limit 6.061); fast 3.327 and 6.694 ns
   * - reset check
     - PASS
   * - scan shift
     - PASS
   * - floorplan check
     - PASS
   * - clock report
     - FAIL, see below
   * - bad cases
     - each rejected

Clock trees from ``make clock-report`` (least, mean and greatest insertion,
and skew, in ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - hd, slow
     - hd, fast
     - shift, slow
   * - core
     - 3.072, 3.388, 3.832, skew 0.761
     - 1.482, 1.598, 2.059, skew 0.577
     - 3.317, 3.633, 4.078
   * - capture
     - 3.199, 3.499, 3.979, skew 0.780
     - 1.408, 1.661, 2.043, skew 0.635
     - 3.446, 3.746, 4.226
   * - output
     - 3.247, 3.427, 3.822, skew 0.575
     - 1.512, 1.614, 1.931, skew 0.420
     - 3.483, 3.664, 4.059
   * - register
     - 3.082, 3.351, 3.579, skew 0.497
     - 1.380, 1.523, 1.706, skew 0.327
     - 3.328, 3.597, 3.825

Release 1.2 had core 1.341, capture 0.706, output 1.223 and register 0.974 ns
of skew, and 4.34 to 4.67 ns of greatest insertion, in hd at the slow corner.

Diagnosis
---------

With the crossing gaps closed, no clock leaf net has to leave a gap, and the
routed skew fell to 0.50 to 0.78 ns at the slow corner. Every hold miss went
with the late leaf nets, and the ECO stage's own measurement after it shows
none (``hold worst ns, fast: 0.059``). The output and register trees now
meet the skew limit, and the core tree is 0.16 ns over it.

The mux flops' delay brought the test clock's port register skew in shift
from 2.80 to 0.85 ns. The output mux's narrowest pulse stayed at 3.257 ns at
the slow corner, so the later enable change cut no pulse.

Setup misses by 0.16 ns at most. The sign-off's report lists six of the 12
endpoints, in three families: four from the write engine's camera select
(``job_cam``) through the queue head word select into the AXI4 master's
write data, one from a capture queue's synchronized read pointer into its
full flag (-0.058 ns), and one from the scheduler's grant mask into the
prefetch line count (-0.073 ns). The ring base path of release 1.2 is gone.

The remaining electrical misses are at staging banks 0 and 1. Bank 0's read
data outputs drive 108 fF and 98 fF, because their read capture flops stand
up to 180 um from the bank's pins (``slot_data[57]`` at x = 1012 um against
the pin at 834 um, 487 um of wire). Bank 1's ``A_DIN[10]`` has 1.7 ns of slew
from a hold buffer (``hold38057``) that stands north of the row, while the
pin faces the channel, so its 1.8 mm wire goes round the row. The 23 clock
pins over 150 ps at the typical corner hang directly on a capture tree net
(``clknet_5_23__leaf_clk_cap_regs``) whose driver stands in the staging
channel and whose loads reach from capture queue 0's channel (y = 440 um) to
capture front end 1's lane registers under the north edge (y = 1529 um),
2.7 mm of wire across two macro rows. The capture tree's skew (0.78 ns) and
the capture port register skew (0.503 ns, at capture front end 2's lane
registers) were not traced further.

Failed routing stages
---------------------

The first routing stage stopped at the last incremental global route after
repair (``[ERROR GRT-0116] Global routing finished with congestion``),
although the route from scratch before it had no overflow. With
``-allow_congestion`` on the incremental routes (ce595e7), the detailed
router then refused the guides (``[ERROR DRT-0352] Input route guides are
congested``). A global route from scratch on the clock tree stage's database
after an incremental one ended without overflow in a trial, so the routing
stage now routes from scratch after its last repair (82c4312), and the third
routing stage reported ``global_route_overflow_final: 0 overflow`` and no
marker after the detailed route.

Hand-off views
--------------

``make views-write check-views views-bad`` on this build: all eight views
pass their checks, and each check rejects its broken view, as does the
flow's own abstract.

.. image:: release-1.3.png
   :width: 600

What was not run
----------------

The ``--release`` sign-off was not run on this build. The kit's extra DRC
rules were left out, and density was not checked. The SRAMs are black boxes
in DRC and LVS. The lock item was not applicable in this checkout, so the
limits file was not compared. The build was not repeated from an empty
folder at commit 539fd44.
