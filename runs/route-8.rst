Routed run 8: clock nets kept off the macro rows' detours
========================================================

The build of commit c554ec3 at 8 threads, from the floorplan on, with the
synthesized netlist of release 1.8's build (the synthesis stage's inputs did
not change, and Yosys does not use the thread count). It is the first layout
with the flow changes of commit e84377d. The picture is of a GDS streamed
from the routing stage's database with the flow's stream commands.

.. image:: route-8.png

Cause
-----

Release 1.8's late clock tails and its ``cap_hd_clk`` port register skew
come from clock nets that the router took round the staging row's east end.
A global route of release 1.8's clock tree stage database (the routing
stage's settings, in a session of its own) had 53 clock nets whose guides
ran more than 300 um beyond their pins, for example:

.. code-block:: text

   clknet_4_10_0_clk_reg_regs    3 pins, guides beyond pins by 1097 um, pins x 1058-1067 y 1060-1264
   clknet_5_13__leaf_clk_cap_regs 6 pins, guides beyond pins by  834 um, pins x 804-1094 y 467-1536

Their pins lie just below and just above the staging row, within a few
hundred microns of its 80 um crossing gap. The gap carried about 230 nets
on those global routes, all that Metal2 and Metal4 give there at the layer
adjustments, and the tree builder had clustered sinks from both sides of the
row into one net.

Fixes
-----

- The crossing gap of each row is 160 um (``flow/guntur_frc/floorplan.tcl``).
- After the tree build, each register or buffer that lies across a macro row
  from its net's driver moves to a net of the same branch and depth on its
  own side (``regroup_clock_loads_by_band`` in
  ``flow/guntur_frc/clock_detours.tcl``).

Judged on the global routes of the clock tree stage's database (the same
session script on both):

.. list-table::
   :header-rows: 1

   * - Build
     - Clock loads across a row (moved)
     - Clock nets with guides over 300 um beyond their pins
     - Worst
   * - release 1.8 (80 um gaps)
     - not moved
     - 53
     - 1097 um
   * - release 1.8's placement, loads moved (80 um gaps)
     - 408 (181)
     - 33
     - 1097 um
   * - this run (160 um gaps)
     - 326 (206)
     - 8
     - 563 um

The same build also carries the other changes of commit e84377d: no
non-default rule on the output trunk, the tester's early arrival on every
data input in the merged constraints, a diode beside every gate that a block
input drives (274), and antenna loops that stop once a pass inserts no
diode. Commit c554ec3 lets the clock tree stage find the flops that drive an
SRAM's inputs through buffers: with the wider gaps the placement buffered
every write-port input of capture queue 0, and the first start of this
build stopped there.

Clock tree stage
----------------

``cts/timing.rpt`` (placement parasitics, merged constraints):

.. code-block:: text

   clock          setup_ns     tns_ns  hold_slow  hold_fast
   cap_hd_clk        1.268      0.000       0.25      0.028
   core_clk          0.047      0.000      0.138      0.073
   hclk              0.048      0.000      0.341      0.097
   test_clk         14.118      0.000      0.111      0.028
   vo_hd_clk         0.076      0.000      0.386      0.075

Release 1.8's stage read ``vo_hd_clk`` setup -0.011 ns and ``test_clk``
hold -0.038 ns. Insertion after repair, ``hd`` at the slow corner (least,
mean, greatest, ns):

.. code-block:: text

   core      3.065  3.371  3.712   (release 1.8: 3.060  3.379  3.811)
   capture   3.088  3.499  3.850   (3.353  3.591  3.927)
   output    3.226  3.366  4.188   (3.103  3.175  3.520)
   register  3.125  3.401  3.722   (3.341  3.497  3.679)

The output tree's greatest is its reset synchronizer (``u_vo_reset``), on
a leaf of its own at 4.188 ns.

Routing stage
-------------

The stage ran from 03:14 to 05:37 UTC (143 minutes at 8 threads). The first
and last global routes had no overflow, and after the repair at global route
no net broke the antenna rule. The worst path on the last global route is
recovery from ``hresetn`` into ``reg_core_cfg`` flops at -0.21 ns on the
merged constraints (release 1.8's: -3.19 ns), and ``core_clk``'s worst setup
-1.13 ns (release 1.8's: -2.49 ns). The detailed router left no marker, and
two antenna rounds after it (44 nets with 103 diodes, then 4) left no net
over the rule by ``check_antennas`` (release 1.8's stage left 3).

``route/timing.rpt`` (the flow's extraction, merged constraints):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Release 1.8's routing stage
   * - ``core_clk``
     - -0.663
     - -8.659
     - 0.032
     - -1.983, -908.082, -0.341
   * - ``hclk``
     - -0.195
     - -1.362
     - 0.098
     - -3.211, -924.867, 0.041
   * - ``vo_hd_clk``
     - -0.469
     - -0.624
     - 0.046
     - -0.568, -0.928, 0.099
   * - ``cap_hd_clk``
     - 1.764
     - 0
     - 0.044
     - 1.633, 0, -0.185
   * - ``test_clk``
     - 14.98
     - 0
     - -0.054
     - 12.488, 0, -0.341

The worst ``core_clk`` paths run inside the read scheduler
(``engine_cam[0]`` into ``chosen_keep``) and the write engine (``s1_cam[1]``
into ``s2_sum[19]``), and the worst ``hclk`` ones are recovery from
``hresetn`` into ``reg_core_stat`` flops. The ECO stage repairs on the
stage's own extraction after this.

Clock trees on the routed database
----------------------------------

``scripts/clock_report.py`` on the routing stage's database, with its own
extraction and each mode's constraints (least, mean, greatest, skew in ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - hd, slow
     - hd, fast
     - Release 1.8 after its ECO stage, hd, slow
     - Release 1.4, hd, slow (greatest, skew)
   * - core
     - 2.775, 3.070, 3.375, 0.599
     - 1.318, 1.455, 1.654, 0.336
     - 2.733, 3.068, 3.757, 1.024
     - 3.916, 0.814
   * - capture
     - 3.020, 3.346, 3.594, 0.574
     - 1.327, 1.521, 1.668, 0.340
     - 3.262, 3.497, 4.186, 0.925
     - 3.798, 0.483
   * - output
     - 2.790, 2.958, 3.376, 0.586
     - 1.298, 1.374, 1.709, 0.411
     - 2.980, 3.064, 3.436, 0.456
     - 3.826, 0.653
   * - register
     - 2.986, 3.230, 3.363, 0.377
     - 1.351, 1.493, 1.621, 0.270
     - 3.280, 3.570, 4.203, 0.924
     - 3.649, 0.595

Every tree meets the 0.6 ns skew target in every mode and at both corners
(``sd`` and ``shift`` read the same skews), and misses the 2.7 ns insertion
target only (greatest 3.839 ns, the capture tree in ``shift``). Against
release 1.4's figures, every greatest insertion is lower, and so is every
skew but the capture tree's (0.574 against 0.483 ns). These figures are
from the routing stage, before the ECO stage's moves and pads.

ECO stage's start
-----------------

The ECO stage's first measure on the routing stage's extraction read 9 slew
pins, 2 capacitance pins and 5 fanout drivers at the slow corner, setup
-0.663 ns at 58 endpoints, and hold -0.094 ns (slow) and -0.061 ns (fast) on
10 endpoints. It found 6 clock loads more than 0.2 ns after their driver
(release 1.8's stage: 101) and moved 3.

Strict antenna check of the routing stage
-----------------------------------------

``scripts/antenna_strict.py`` at 4 threads (05:46 to about 06:28) on a GDS
streamed from the routing stage's database with the flow's stream commands
found one input over the limit, at 201.6 against 200 on Metal3:

.. code-block:: text

   Ant.b_Metal3: gate at (254.255, 1125.770) to (254.385, 1126.755) um: sum_m1_m3 201.6
   FAIL: 2 gates, 2 at Ant.b_Metal3, 2 at Ant.b_Metal4, 2 at Ant.b_Metal5, 2 at Ant.b_TopMetal1, 2 at Ant.b_TopMetal2

The gate lies inside staging bank 0 at its ``A_DIN[11]`` pin (net
``net43289``, driven by the repair buffer ``wire43297``), whose net has its
diode. The diode is not joined to the gate below Metal3, which was not traced
further. The hold delay cell on ``m_axi_rdata[92]`` of release 1.8 is not
over the limit on this layout. The ECO stage reroutes nets after this, so
the finished GDS can differ.

What was not run
----------------

The ECO stage started at 05:37 and was stopped with the session, so this
layout has no ECO stage, no finish stage, no sign-off, no port register
skew reading and no views. The sign-off's port register skew on
``cap_hd_clk`` was not measured on it.
