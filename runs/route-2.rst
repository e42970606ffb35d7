Second routed run
=================

The whole design from synthesis to the GDS (``make finish``, 8 threads) at
commit 61debc1, on an empty build folder, followed by ``make signoff
RECORD=1``. An earlier run at commit 69ad763 had reached detailed routing when
its machine was replaced, and nothing of it past the clock tree stage was
kept; its clock tree figures are in the first routed run's record.

Clock tree trials
-----------------

Before the clock tree stage of this run, the tree step alone (scan stitching,
the tree build and the latency report of ``flow/guntur_frc/clock.tcl``, with
3 threads) was run on this run's placed database with eight sets of options.
Each set adds to the committed options of 7918239. Mean, least and greatest
insertion delay of the core tree at placement parasitics, slow corner, mode
``hd``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Options added
     - Mean (ns)
     - Min (ns)
     - Max (ns)
   * - A
     - none
     - 4.129
     - 3.819
     - 4.498
   * - B
     - ``-macro_clustering_size 8 -macro_clustering_max_diameter 100``
     - 3.516
     - 3.162
     - 3.872
   * - C
     - B and ``-no_insertion_delay``
     - 3.244
     - 2.703
     - 3.862
   * - D
     - B and a sg13g2_buf_16 beside each clock mux before the tree
     - 5.465
     - 3.058
     - 10.619
   * - E
     - C and the buffer of D
     - 6.780
     - 0.641
     - 9.851
   * - F
     - B, with ``repair_clock_nets -max_wire_length 300`` in place of the
       tree step's own repair
     - 3.881
     - 3.431
     - 4.379
   * - G
     - C, with the repair of F
     - 3.464
     - 2.775
     - 4.223
   * - H
     - B, then the repair of F as well
     - 3.759
     - 3.206
     - 4.353

The tree builder puts the core tree's 198 clock gates and 8 SRAMs on a tree
of their own (``CTS-0011 Clock net "clk_core" for macros has 206 sinks``)
and then pads the register tree and that tree to one latency
(``CTS-0036 inserted 122 delay buffers`` in trial A). By default its
sinks are clustered by four within 1569 um (``CTS-0029``), into 52 clusters.
Clustered by eight within 100 um (trial B, 36 clusters), it needed 57 delay buffers and the mean fell by 0.61 ns
with the spread unchanged (0.71 ns against 0.68 ns). Trial C lowers the mean
further but spreads the tree over 1.16 ns, because the registers behind a
clock gate then arrive up to a gate and a buffer level later than the rest.
With a buffer placed ahead of the tree (D, E), the latency balancing
inserted 1,141 delay buffers on the core tree (trial D), 98 of them in the
path to its slowest flop. Shorter repeater spacing (F to H) added 226
buffers across the tree and made every tree slower. Trial B went into this
run (61debc1).

Three more trials, run beside this run's routing, went on to global routing
of the tree (the routing stage's layers and adjustments, then
``estimate_parasitics -global_routing``), because the placement estimate takes
every clock wire at 2.49 ohm/um, four times the resistance of Metal4 or
Metal5:

.. list-table::
   :header-rows: 1

   * - Trial
     - Options added
     - Core mean, placement (ns)
     - Core mean, min, max at global route (ns)
     - Capture, output, register means at global route (ns)
   * - B
     - as above
     - 3.516
     - 3.160, 2.757, 4.378
     - 2.976, 3.201, 2.105
   * - I
     - B, clock wires estimated and routed on Metal4 and Metal5 only
     - 3.089
     - 3.979, 3.608, 5.111
     - 2.668, 2.771, 2.029
   * - J
     - B, then a sg13g2_buf_16 beside each root mux once the tree is built
     - 3.349
     - 2.871, 2.274, 3.782
     - 2.827, 2.991, 1.918
   * - K
     - J and ``-no_insertion_delay``
     - 3.030
     - 2.583, 1.960, 3.881
     - 2.557, 2.594, 1.742

The buffer of trial J takes the mux output from 0.495 ns to 0.238 ns and the
tree's root buffer from 1.643 ns to 1.463 ns, because the mux2_2 no longer
drives the first millimetre of the trunk. Added after the tree is built, it
escapes the latency balancing that broke trials D and E. It is the next fix
for the clock tree stage. Trial K brings the core tree's mean under the
limit but spreads it over 1.9 ns.

The worst sink of trial B shows where the delay goes. The path from the pin
reaches the tree's root buffer, at the centre of the sinks 1.7 mm east and
0.7 mm south of the mux, at 1.64 ns. The H-tree takes it to 2.34 ns, and
thirteen delay buffers bring the SRAM clock to 3.87 ns:

.. code-block:: text

   u_clock_reset.u_core_test_mux.u_mux sg13g2_mux2_2  (  13.0, 1451.5)  0.495
   wire36589                           sg13g2_buf_16  ( 769.2, 1130.9)  1.076
   clkbuf_0_clk_core                   sg13g2_buf_16  (1678.8,  782.7)  1.643
   clkbuf_3_0_0_clk_core               sg13g2_buf_16  (1263.7,  443.2)  2.336
   delaybuf_37_core_clk .. delaybuf_36_core_clk (13)  ...              3.861
   g_capture[3].u_queue.u_ram.u_macro/B_CLK                            3.872

The run
-------

.. image:: route-2.png
   :width: 600

The stages took 1 minute (synthesis), 14 minutes (floorplan, grid and
placement), 8 minutes (scan, clock trees and repair), 55 minutes (routing)
and 1 minute (views and GDS), 79 minutes in all. The routed block holds
80,764 cells and 169,783 fill cells.

.. code-block:: text

   PASS cts scan_chains: 8 chains of 2277 2278 2278 2278 2278 2278 2278 2278 flops, 18223 of 18223 scan flops, 3 lockup latches
   PASS cts scan_chain_ends: 0 chains end on a synchronizer's first stage
   insertion delay, after repair:
     u_clock_reset.u_core_test_mux.u_mux       15335 sinks, mean 3.500, min 3.076, max 3.859 ns
     u_clock_reset.u_cap_mux.u_or                980 sinks, mean 2.953, min 2.743, max 3.165 ns
     u_clock_reset.u_vo_mux.u_or                 998 sinks, mean 2.915, min 2.757, max 3.154 ns
     u_clock_reset.u_reg_test_mux.u_mux          922 sinks, mean 2.505, min 2.252, max 2.694 ns
   [INFO RSZ-0032] Inserted 3060 hold buffers.
   Total          3126529        805655           25.77%             0 /  0 /  0
   antenna nets after repair at global route: 0
   antenna repair after detailed routing: 2 rounds
   PASS route router_violations_after_antenna_repair: 0 markers after antenna repair
   PASS route antennas: 0 nets break the antenna rule

The clock tree stage added 3,060 hold buffers, against 4,909 in the earlier
run at 69ad763. The global route's use of each gcell on Metal2 to Metal5
(``make congestion-map`` on this run's clock tree database) shows no
overflow. The busiest gcells lie at the two ends of the staging rows and in
the gap between the upper row's two macros:

.. image:: route-2-congestion.png
   :width: 600

The sign-off
------------

``make signoff RECORD=1`` ran twice on this layout. The first run (20
minutes) failed only on the rows of ``signoff/pending`` under which nothing
failed any more (antenna, structure, crossings, constrained, gatesim and
record), so those rows were removed (43da668) and the second run gave:

.. code-block:: text

   SIGNOFF OPEN guntur_frc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1015 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 935 s
   PASS  ir           2 of 2 items passed, 889 s
           drop/VDD 0.10142 % (at most 2.5), 1.22 mV;  drop/VSS 0.10267 % (at most 2.5), 1.23 mV
   PASS  power        total 127.6 mW on the run test=workload, mode hd, corner typ_1p20V_25C

Worst slack in ns, total negative slack in ns and failing endpoints, from the
sign-off's timing items:

.. code-block:: text

   mode  corner  setup                    hold                   output setup / hold    recovery / removal
   hd    slow    -2.679  -290.5  489      +0.043                 -2.497 / +0.436        +0.764 / +1.115
   hd    typ     +0.283                   +0.003                 +0.675 / +0.246        +2.915 / +0.554
   hd    fast    +1.907                   -0.083  -0.816  34     +2.322 / +0.139        +2.964 / +0.247
   sd    slow    -2.679  -290.3  487      +0.043                 -2.497 / +0.436        +0.764 / +1.115
   sd    typ     +0.283                   +0.003                 +0.675 / +0.246        +3.148 / +0.554
   sd    fast    +1.907                   -0.083  -0.816  34     +2.322 / +0.139        +4.360 / +0.247
   shift slow    +13.289                  -0.435  -0.860   2     +20.23 / -0.031        +5.814 / -0.415
   shift typ     +15.415                  -0.376  -0.773   4     +23.17 / -0.029        +6.247 / -0.292
   shift fast    +16.608                  -0.323  -1.512  38     +24.69 / -0.021        +6.437 / -0.227

The electrical misses are 305 slew and 115 capacitance pins at the slow
corner, 4 flag-line clock buffers with a fanout of 16 against 8, and 213
ports that meet logic with no buffer between. The clock items miss on port
register skew (core_clk 0.84 ns and cap_hd_clk 0.51 ns against 0.5 at the
slow corner) and on the slew of 10 clock pins at the typical corner (721 ps
against 150).

The project's own checks ran beside the sign-off on the final netlist:

.. code-block:: text

   mode   corner tree       sinks  min_ns  mean_ns  max_ns  skew_ns
   hd     slow   core       15335   2.763    3.271   4.084    1.322
   hd     slow   capture      980   2.638    2.879   3.374    0.736
   hd     slow   output       998   2.501    2.707   2.946    0.445
   hd     slow   register     922   2.220    2.586   3.489    1.270
   hd     fast   core       15335   1.277    1.520   2.110    0.833
   hd     fast   capture      980   1.205    1.357   1.755    0.550
   hd     fast   output       998   1.175    1.281   1.409    0.234
   hd     fast   register     922   0.945    1.193   1.922    0.977
   sd     slow   capture      980   2.380    2.620   3.115    0.736
   sd     slow   output       998   2.235    2.441   2.680    0.445
   shift  slow   core       15335   3.010    3.519   4.332    1.322
   shift  fast   core       15335   1.386    1.630   2.220    0.833
   scan_shift: chain 0: 2277 flops, 66 bits through, none lost
   scan_shift: PASS
   mux_switch: PASS
   reset_x: final vo0_data 1080 vo1_data 1080 scan_out 0X
   reset_x: FAIL, 2 unknown values
   FLOORPLAN CHECK PASS

The clock report lists every mode and corner (``make clock-report``). In
``sd`` the core and register trees read as in ``hd``. Each bad case was
rejected as expected (clock report, floorplan check, reset, mux and scan).

Diagnosis
---------

Setup and the electrical misses. The worst setup path runs from ``hwdata[4]``
through a nand2 and two o21ai_1 gates, each driving about 200 fF with 2 to 3
ns slews, to ``irq_status[4]``. The worst capacitance net,
``reg_core_cfg[193]``, is routed 3.08 mm (2.31 mm of it on Metal5) between
six pins 1.1 mm apart, and the sign-off's extraction gives it 655 fF at
nominal, two thirds of it coupling. A least-squares fit of that extraction's
capacitance to the routed length per layer, over the 4,042 nets of 200 um or
more (``scripts/fit_layer_rc.py``), gives:

.. code-block:: text

   fit: Metal2  1.536e-04 pF/um, platform 1.691e-04
   fit: Metal3  1.672e-04 pF/um, platform 1.828e-04
   fit: Metal4  1.283e-04 pF/um, platform 1.665e-04
   fit: Metal5  1.923e-04 pF/um, platform 8.574e-05
   fit: extracted over fitted, median 1.017, 90th percentile 1.183
   fit: extracted over platform, median 0.972, 90th percentile 1.634, 99th percentile 2.528

The flow repaired slew and capacitance at global routing with the platform's
values, which put Metal5 at less than half of what the sign-off extracts, so
the long nets that the router lays on Metal5 passed the repair and failed the
sign-off. The sign-off also takes vias at 20 ohm a cut, against the
platform's 2 ohm.

The routing stage's own timing report (``route/timing.rpt``: core_clk
-0.261 ns) is not an extracted figure. ``extract_parasitics`` does not pass
its result to the timer, so the report repeated the global-route estimate.

Clock trees. At the routed database the core tree's mean insertion delay is
3.27 ns at the slow corner in ``hd``, against 3.50 ns at placement, and its
spread is 1.32 ns. The register tree's spread (1.27 ns) has not been traced
yet. The port register skew of core_clk (0.84 ns) is set by the R beat data
registers (``r_beat_data[71]`` at 4.08 ns against a mean of 3.25 ns). The
output tree, whose trunk runs under the non-default
rule, meets skew with 0.45 ns and has a mean of 2.71 ns.

Shift. The hold misses in ``shift`` are crossings between trees that the test
clock drives at once (a picture toggle into its synchronizer, from the output
tree into the core tree), and the removal misses are ``core_rst_n`` into the first flop of its
synchronizer, whose test clock arrives about 3.4 ns after the pin's edge at
the slow corner.

Reset check. The check watches ``scan_out`` with the control outputs, and
``scan_out[2]`` reads unknown from 386 ns. A probe of the same simulation
shows that chain 2 ends on ``slot_data[186]``, a staging read-data flop, which
is reset to 0 and, once the core reset ends at 386 ns, takes the unwritten
(unknown) contents of its SRAM. The control outputs (AXI4 valid, ready and
last, ``hreadyout``, ``hresp``, ``irq``) are all known. The miss stands,
because the check counts ``scan_out``. The sign-off's gate simulation leaves
``scan_out`` out of its comparison.

Fixes for the next run
----------------------

- The flow's Metal2 to Metal5 capacitance and via resistance come from the
  fit above (``flow/guntur_frc/rc.tcl``), and the repair at global routing
  keeps 15% margins for the sign-off's slow corner, which reads 1.12 times
  the nominal capacitance.
- Each trunk is driven from a buffer beside its mux once the tree is built
  (trial J).
- The routing stage times the design on its SPEF, written and read back.

Not checked in this run
-----------------------

The kit's extra DRC rules (``decks.extra_rules = false``), which passed on the
first routed run, and metal density, since the block has no fill shapes. The
SRAMs are black boxes in DRC and LVS. The strict antenna deck of the kit, for
nets that cross an SRAM's edge, was not run.
