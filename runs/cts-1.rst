Clock gate trials on release 1.2's placement
============================================

The clock tree stage (``flow/guntur_frc/clock.tcl`` of 6a14631) was run four
times on release 1.2's placed database, each time with one change, at 4
threads and beside the routing of the next run. The changes were made to
copies of the script outside the repository and none of them went into the
flow. All figures are from the stage itself: placement parasitics, slow
corner, the HD clocks held by case analysis, in ns.

The question was where the core tree's insertion delay comes from. In
release 1.2 the tree builder (TritonCTS) built one tree for the 7,388
ungated flops and one for the 198 clock gates and 8 SRAMs, and its latency
balancer put 62 delay buffers into the core tree (``CTS-0036 inserted 62
delay buffers``), nine of them in series (1.07 ns) between the trunk and the
register tree's root, to meet the latency behind the clock gates. Each gate
drives up to 240 flops through a subtree of three levels.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Core tree as built (least, mean, greatest)
     - Core tree after repair
   * - release 1.2
     - none (8 threads)
     - 3.501, 3.815, 4.119
     - 3.467, 3.762, 4.082
   * - A
     - every clock gate split into one copy per cluster of at most eight
       sinks, placed at the cluster (206 gates became 1,218)
     - 3.495, 3.753, 4.034
     - 3.440, 3.700, 3.965
   * - B
     - ``-no_insertion_delay``
     - 2.605, 3.227, 3.996
     - 2.581, 3.186, 3.959
   * - C
     - A and B
     - 2.609, 3.192, 3.830
     - 2.580, 3.150, 3.796
   * - D
     - C, and the 3,654 buffers behind the gate copies removed after the
       tree is built
     - 2.607, 3.184, 3.680
     - 2.579, 3.144, 3.624

The core tree's sinks after repair, by kind:

.. list-table::
   :header-rows: 1

   * - Sinks
     - release 1.2
     - A
     - C
     - D
   * - 7,388 ungated flops
     - 3.519, 3.699, 3.924
     - 3.440, 3.620, 3.845
     - 2.580, 2.890, 3.265
     - 2.579, 2.888, 3.264
   * - 7,939 gated flops
     - 3.467, 3.821, 3.967
     - 3.528, 3.774, 3.965
     - 3.160, 3.392, 3.796
     - 3.009, 3.382, 3.624
   * - 8 SRAMs
     - 3.810, 3.944, 4.082
     - 3.543, 3.765, 3.934
     - 2.661, 2.799, 2.875
     - 2.659, 2.798, 2.874

Diagnosis
---------

Splitting the gates alone (A) changed little. The tree builder still put two
buffers behind every copy (``Created 3 clock buffers``, ``Maximum number of
buffers in the clock path: 2`` for each gated net) and balanced the register
tree against them with 83 delay buffers. Without the insertion delay (B and
C) the builder makes a single tree with the gates among the flops at the leaf
level and inserts no delay buffer on the core tree, so the mean falls by
about 0.6 ns, but the gated flops then trail the ungated ones by 0.50 ns.
Taking the buffers off the gate copies (D) leaves that gap at 0.49 ns,
because the gate copy (``sg13g2_slgcp_1``) driving its eight flops takes
about as long as the two buffers did. Trials B to D spread the core sinks
over 1.0 to 1.2 ns, against 0.6 ns in release 1.2 and trial A at this
stage.

Outcome
-------

No trial went into the flow, and the runs after it keep the tree builder's
balance. The gated flops need their clock about 0.5 ns ahead of the leaf
level, which a tree with the gate copies on a branch of their own and a
measured pad on the register branch (instead of the builder's estimate of
about 1 ns) could give. From trial D's figures that would bring the core
tree's mean to about 3.4 ns with the present spread, still above the 2.7 ns
limit, so it was not tried in a full run.
