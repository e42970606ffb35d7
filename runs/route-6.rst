Release 1.0's routing repeated, and why its nets grew
=====================================================

Release 1.0's flow (commit 6d47607, with the same stage inputs as a45a2a4)
was run again from an empty build folder at 8 threads, through the routing
stage. Beside it, the second routed run's flow (commit 61debc1) was run again
to its routing stage, so that the two routed databases could be compared net
by net. Both extractions use the kit's nominal rules, read at the slow corner
with the capacitance scaled by 1.12, as the sign-off reads them.

The clock tree stage repeated release 1.0's figures exactly (core_clk
-0.135 ns, hclk +0.110 ns, vo_hd_clk +0.077 ns). The routing stage's
extracted timing came out within 0.16 ns of release 1.0's sign-off:

.. code-block:: text

   clock          setup_ns     tns_ns  hold_slow  hold_fast
   core_clk         -9.365   -203.018     -0.022     -0.123
   hclk             -7.496   -297.166      0.385      0.113
   vo_hd_clk       -10.363   -135.601     -0.311     -0.379

Nets over the limit
-------------------

Counted on the routed extraction (300 fF at the slow corner), by the name of
the driving cell:

.. list-table::
   :header-rows: 1

   * - Drivers
     - 61debc1 flow
     - 6d47607 flow
   * - placement buffers (``place*``)
     - 102
     - 103
   * - long-wire buffers from the repair at global routing (``wire*``)
     - 22
     - 94
   * - logic and register outputs
     - 72
     - 74
   * - clock tree buffers (``clkbuf*``)
     - 15
     - 19
   * - hold buffers and others
     - 32
     - 23
   * - all
     - 243
     - 313

Both flows leave about a hundred placement buffers and seventy gates driving
more than 300 fF, so the problem is not new in release 1.0. The newer flow's
repair at global routing, which now reads the fitted layer capacitance, adds
about four times as many long-wire buffers, and 94 of them still drive over
the limit.

The nets are short on the placer's Steiner trees and long in the routing.
For seven of the heaviest nets of the 6d47607 run, the total capacitance
(pF, slow corner) on the placement estimate, on the global routes read back
from the routed database, and in the extraction was:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Steiner tree
     - Global route
     - Extracted
   * - net34248 (input port buffer)
     - 0.204
     - 0.795
     - 0.752
   * - net29305 (placement buffer)
     - 0.084
     - 0.697
     - 0.746
   * - net34782 (long-wire buffer)
     - 0.343
     - 0.648
     - 0.741
   * - net30270 (placement buffer)
     - 0.122
     - 0.645
     - 0.718
   * - net22984 (placement buffer)
     - 0.080
     - 0.638
     - 0.747
   * - clknet_5_5__leaf_clk_cap_regs
     - 0.086
     - 0.764
     - 0.782
   * - net25096 (placement buffer)
     - 0.215
     - 0.757
     - 0.682

The global routes agree with the extraction to about 10%, and the Steiner
trees are up to nine times short. These nets join pins on both sides of a
macro row. The SRAMs block Metal1 to Metal4 and Metal5 runs east to west, so
such a net goes round to the 80 um channel between the two macros of a row or
to the row's end, up to 1.5 mm each way. Every repair that plans on Steiner
trees (placement, the clock tree stage, hold buffers and the ECO's own
buffering) underestimates them. The routing stage repairs on global routes
once, but then repairs timing and hold and routes the moved nets again, and
nothing repairs the loads after that last global route.

Fixes that follow
-----------------

- The ECO stage (``flow/guntur_frc/eco.tcl``) repairs slew, capacitance,
  fanout, setup and hold on the routed extraction. It landed in 4be0c0e.
- For the next run: repeat ``repair_design`` on global routes after the
  routing stage's last incremental global route, and give the clock tree's
  leaf nets that cross a macro row a buffer in the channel.

What was not run
----------------

Neither database was taken to the GDS or the sign-off. The 61debc1 flow's
routing stage times on placement estimates (its timing report predates the
read-back SPEF), so only its extraction was compared.
