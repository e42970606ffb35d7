Fourth routed run
================

The flow of commit d3fb0c4 and its fixes up to 01fc2c6, run from the
second routed run's netlist (``make route``, 8 threads). The run was stopped
in the global route of the routing stage, which did not converge. It decided
what went into the release run.

What was tried
--------------

- Layer capacitance from the fit of the sign-off's extraction (Metal5 0.192
  fF/um against the platform's 0.086), vias at 20 ohm a cut, in every stage.
- The clock pins at the middle of the west edge, the AHB-Lite request pins
  north of them and the read data and test pins south.
- A buffer on every port (``buffer_ports``, and the scan inputs once the
  chains are stitched).
- The register domain (the flops of the register tree, the AHB-Lite slave,
  the clock and reset logic, and the logic in front of those flops and the
  AHB-Lite outputs) moved into the west corridor after global placement.
- A trunk of sg13g2_buf_16 every 250 um from beside each clock mux to its
  tree, along the corridor and the nearest macro channel, and double width
  and spacing on every tree net over 300 um.
- No scan chain ends on a flop that captures an SRAM read port.

The register domain
-------------------

The placer's fence could not hold the domain. With a region over the
corridor, global placement reported the whole die's macros as fixed area
inside it and set the region's target density below zero:

.. code-block:: text

   [INFO GPL-0015] Region area:                147708.000 um^2
   [INFO GPL-0017] Fixed instances area:       905454.547 um^2
   [INFO GPL-0019] Utilization:                    -7.925 %
   Automatically adjusting to uniform density -0.0700.

The domain's overflow then stayed at 1.165 through every iteration. The
domain was instead placed with the rest and then mapped from its box onto the
corridor. Taken alone, the flops moved without the logic in front of them,
which synthesis names after the flop it feeds, and the hwdata paths ran 1 mm
out and back (hclk -3.63 ns at placement). With that logic taken along, the
placement timed well (ideal clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - Clock
     - Second routed run, placement (ns)
     - This run, placement (ns)
     - This run, clock tree stage (ns)
   * - core_clk
     - -0.083
     - -0.466
     - +0.045
   * - hclk
     - +0.856
     - -1.250
     - -0.173
   * - vo_hd_clk
     - -1.252
     - -0.758
     - -0.095
   * - cap_hd_clk
     - +1.169
     - +0.799
     - +1.527

The register tree came out at 2.33 to 2.57 ns (0.23 ns of spread, against
1.27 ns of skew in the second routed run). But the box mapping packed the
domain into two clusters at the corridor's north end, seen as the two dense
patches on the west edge of the placement picture, and the global route at
placement reported 145 overflow (second routed run: 0), with a demand of
775,885 tracks against 606,916. The routing stage's global route then ran its
50 extra iterations for 43 minutes without clearing the overflow, and the run
was stopped. A congestion map of the clock tree database did not finish in 30
minutes for the same reason.

.. image:: route-4-place.png
   :width: 600

The clock trees
---------------

The trunks took the core tree's first stages from 1.13 ns (the mux2_2 driving
228 fF and the next buffer 251 fF, second routed run's sign-off) to 0.92 ns
for 1.2 mm. The core tree still came out at a mean of 3.51 ns, 3.25 to 4.05
ns, as built. The path to an SRAM clock pin shows why: after the trunk and
five levels of the tree, 13 delay buffers (each a sg13g2_buf_16) bring the
SRAMs to the registers' latency, and the registers themselves pass six delay
buffers ahead of their ten levels, so that they meet the clock gates' branches
(clock gate and gated subtree). The tree step alone on this run's placed
database (3 threads) gave:

.. list-table::
   :header-rows: 1

   * - Options
     - Core mean (ns)
     - Core min (ns)
     - Core max (ns)
   * - as committed
     - 3.508
     - 3.245
     - 4.046
   * - ``-no_insertion_delay``
     - 3.179
     - 2.601
     - 3.795
   * - ``-no_insertion_delay`` without ``-balance_levels``
     - 3.179
     - 2.601
     - 3.795

Leaving out the clock gates' insertion delay saves 0.33 ns of mean latency but
widens the spread from 0.80 to 1.19 ns, so it was not taken. The trial without
``-balance_levels`` alone was stopped, since the third row showed that option
changes nothing here.

Decision
--------

The release run keeps every change above except the register domain move.
It also scales the layer capacitance by 1.12 at the slow corner and 0.88 at
the fast, because ``make correlation`` showed, on the second routed run, that
the sign-off's extraction reads the nominal SPEF so and that every flow to
sign-off difference over 0.1 ns came from that scaling.

Next steps for the register domain: map the members onto the corridor by rank
along each axis, not by their box, so that they fill the corridor evenly, and
take only the bus side of each word crossing. For the core tree: balance the
clock gates' branches with shallower gated subtrees, since they set the
latency of all 15,335 sinks.
