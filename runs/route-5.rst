Fifth routed run
================

The flow of commit 41c7b75, from a clean checkout with an empty build folder
(``make signoff RECORD=1``, 8 threads). It was meant as the release run and
stopped in the routing stage.

The register domain was left where global placement puts it, and the global
route at placement came back to the second routed run's figures: 0 overflow
and a demand of 615,771 tracks (fourth routed run: 145 overflow, 775,885).
That confirms the fourth run's diagnosis. The routing stage's first global
route ended with 0 overflow as well.

The run then stopped in the incremental global route after the repair at
global routing:

.. code-block:: text

   [INFO RSZ-0034] Found 258 slew violations.
   [INFO RSZ-0036] Found 222 capacitance violations.
   [INFO RSZ-0038] Inserted 341 buffers in 351 nets.
   [ERROR GRT-0183] Net clknet_8_120__leaf_clk_core_regs: heap underflow during 3D maze routing.

That net is a core tree leaf net that had the double-width rule, because this
flow gave the rule to every tree net over 300 um. The global router has failed
in this way on nets with a non-default rule before. Commit a45a2a4 keeps the
rule to the output tree's nets over 300 um, as in the second routed run, which
routed with it, and the release run was started again from a clean checkout
at that commit.

Clock tree stage of this run (placement parasitics, slow corner, mode ``hd``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Min (ns)
     - Max (ns)
   * - core
     - 3.434
     - 3.106
     - 3.699
   * - capture
     - 2.589
     - 2.388
     - 2.837
   * - output
     - 3.037
     - 2.872
     - 3.475
   * - register
     - 2.475
     - 2.253
     - 2.661

Its setup slack at that stage was positive on every clock (core +0.024 ns,
hclk +0.131 ns, vo_hd +0.077 ns), and its hold slack was -0.023 ns at worst.
