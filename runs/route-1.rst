First routed run
================

The whole design from the third placement through scan stitching, clock
trees, routing and the GDS (``make finish``, 8 threads), at the RTL and flow
of commit 3d0930b with the finish stage of 32d25f4, followed by the whole
sign-off (``signoff run signoff/guntur_frc.toml``) with the configuration of
0a4999e. The clock report (``scripts/clock_report.py``) ran on the routed
database with the fix of e957c33.

.. image:: route-1.png
   :width: 600

The stages took 25 minutes (clock trees, scan and repair), 77 minutes
(routing) and 2 minutes (views and GDS). The routed block holds 78,474 cells
and 167,120 fill cells.

What the tools reported
-----------------------

.. code-block:: text

   insertion delay, as built:
     u_clock_reset.u_core_test_mux.u_mux   15131 sinks, mean 4.024, min 3.498, max 4.312 ns
     u_clock_reset.u_cap_mux.u_or            980 sinks, mean 3.405, min 3.101, max 3.819 ns
     u_clock_reset.u_vo_mux.u_or             998 sinks, mean 3.443, min 3.242, max 3.853 ns
     u_clock_reset.u_reg_test_mux.u_mux      922 sinks, mean 2.039, min 1.851, max 2.178 ns
   [INFO RSZ-0032] Inserted 2892 hold buffers.
   Total          3080285        842177           27.34%             0 /  0 /  0
   PASS route router_violations: 0 markers left by the detailed router
   FAIL route antennas: 34 nets break the antenna rule

   PASS  drc          3 of 3 items passed, 10309 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   0 of 28 items passed
           fail slew/hd/slow_1p08V_125C: 1084 pins over
           fail capacitance/hd/slow_1p08V_125C: 327 pins over; worst ... reg_core_cfg[36]_sg13g2_dfrbpq_1_Q/Q 674.4 fF (at most 300)
   FAIL  slack        38 of 63 items passed
           fail setup/hd/slow_1p08V_125C: -8.8596 ns ... 1275 of 36750 endpoints miss
           fail recovery/hd/slow_1p08V_125C: -1.9 ns ... 420 of 18027 endpoints miss
           fail hold/hd/fast_1p32V_m40C: -0.78016 ns ... 350 of 36040 endpoints miss

The sign-off took 172 minutes, of which the DRC decks took 10,309 s. Power
on the workload run is 123.83 mW. The ``record`` check failed because
``runs/signoff.csv`` does not yet exist; it is written by a run with
``--record``.

Diagnosis
---------

The clock tree builder moved each clock mux, the root driver of its tree, to
the centre of the tree's sinks. The core test mux went from beside its pin on
the west edge to the middle of the die, 1.7 mm away, and the path from the pin
to the first tree buffer cost about 1.3 ns of the core tree's 4.0 ns. A
tree-only trial with the mux cells held in place brought the mean insertion
delay to 3.90 ns (core), 2.77 ns (capture) and 3.20 ns (output). Two more
trials changed the buffer list, the buffer distance and the delay buffer
derate, and did not help (4.56 ns and 4.03 ns on the core tree).

The slew, capacitance and setup misses come from routes that go round the
macro rows. One five-pin net with its pins inside 500 um was routed 2.5 mm
east round the end of the staging rows and carried 0.59 pF. The SRAMs block
Metal1 to Metal4, and Metal5 runs east to west, so a north-south wire can
cross a row only between two macros, which were 20 um apart. The flow also
ran no repair after global routing, so nothing buffered those nets.

The 34 antenna violations are on long Metal3 and Metal4 wires into single
gates, left after the repair at global routing.

Fixes for the next run
----------------------

- The clock muxes are held in place through the tree build (7918239).
- Each macro row has an 80 um channel between its two macros (69ad763).
- repair_design and setup and hold repair run on the global-route
  parasitics, and the moved nets are routed again (69ad763).
- Up to two rounds of diode repair and rerouting follow detailed routing
  (7918239).
- The crossings are listed with their schemes, and ``scan_out`` is
  constrained in ``hd`` and ``sd`` (7918239, e957c33).

Slack per mode and corner
-------------------------

From the sign-off's timing tables of this run (worst slack in ns, total
negative slack in ns, failing endpoints):

.. code-block:: text

   mode  corner  setup                   hold                  recovery                removal
   hd    slow    -8.860 -2294.9 1275     -0.766    -7.4   27     -1.900  -131.6  420     +0.945
   hd    typ     -1.575   -71.1   92     -0.793   -23.6  190     +1.592                  +0.455
   hd    fast    +0.863                  -0.780   -51.3  350     +2.917                  +0.199
   sd    slow    -8.860 -2286.7 1242     -0.766    -7.4   27     -0.834  -118.7  413     +0.945
   sd    typ     -1.575   -71.1   92     -0.793   -23.6  190     +1.794                  +0.455
   sd    fast    +0.863                  -0.780   -51.2  342     +3.347                  +0.199
   shift slow   +11.314                  -1.963  -117.6  125     +6.297                  -2.262 -104.1 357
   shift typ    +14.605                  -1.365  -112.0  289     +6.579                  -1.572 -125.9 498
   shift fast   +16.031                  -0.998  -127.0  571     +6.682                  -1.118 -125.6 619

Output setup to ``hrdata`` misses by 9.03 ns at the slow corner in ``hd`` and
``sd``. In ``shift``, the hold and removal misses are the crossings between
trees that the test clock drives at once, which differ by up to 2 ns in
insertion delay in this run.

The clock tree stage of the next run (commit 69ad763, on the third
placement) confirmed the held muxes. Mean insertion delays after repair, at
placement parasitics, were 4.10 ns (core, 15,335 sinks), 2.95 ns (capture),
2.92 ns (output) and 2.51 ns (register, padded). The core tree alone stays
over 2.7 ns, and its distance from the three others made hold repair add
4,909 buffers, against 2,892 in this run.

Clock report on the routed database
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, hd slow (ns)
     - Skew, hd slow (ns)
     - Insertion, hd fast (ns)
     - Skew, hd fast (ns)
   * - core
     - 4.744
     - 1.980
     - 2.856
     - 1.504
   * - capture
     - 5.103
     - 0.811
     - 2.788
     - 0.662
   * - output
     - 3.552
     - 0.455
     - 1.600
     - 0.240
   * - register
     - 3.094
     - 0.945
     - 1.671
     - 0.744

The project's own checks
------------------------

On the routed netlist of this run, each check passed:

.. code-block:: text

   scan_shift: chain 7: 2253 flops, 65 bits through, none lost
   scan_shift: PASS
   reset_x: final awvalid 0 wvalid 0 wlast 0 bready 1 arvalid 0 rready 1 hreadyout 1 hresp 0 irq 0
   reset_x: PASS
   mux_switch: slow: clk_cap 4253 edges, narrowest high 6.664 ns, low 6.804 ns, limit 6.061 ns
   mux_switch: slow: clk_vo 8655 edges, narrowest high 3.054 ns, low 3.387 ns, limit 3.030 ns
   mux_switch: fast: clk_vo 8661 edges, narrowest high 3.357 ns, low 3.377 ns, limit 3.030 ns

The mux check takes its delays from OpenSTA with this run's SPEF, for 195 of
the 199 cells of the mux cone.

Not checked in this run
-----------------------

The sign-off's bench, gate simulation, coverage and mutants ran on the bench
of commit 3d0930b, which had three failing runs, so their failures here repeat
the RTL's. The netlist simulations failed exactly those three runs.
