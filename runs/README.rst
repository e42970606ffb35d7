Guntur-FRC runs
===============

Each row is one run of the flow on the whole design. Slack is at the slow
corner in mode ``hd``: from the merged constraints with ideal clocks for a
placement, and from the sign-off for a routed run. A record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Core WNS (ns)
     - Core TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`w-trial`
     - 9530b31
     - synthesis at W = 4, 8, 16
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 52,035 to 54,226 cells
   * - :doc:`place-1`
     - 880cdf8
     - detailed placement
     - -2.04
     - -260.67
     - not run
     - 0 (estimate)
     - not run
     - 3039.36 x 1527.12 um, 51.3%
   * - :doc:`place-2`
     - a4377d6
     - detailed placement
     - -1.127
     - -350.05
     - not run
     - 0 (estimate)
     - not run
     - 3054.72 x 1534.68 um, 51%
   * - :doc:`route-1`
     - 3d0930b
     - GDS and full sign-off
     - -8.86 (hd, routed, sign-off)
     - -2295 (hd, routed, sign-off)
     - -0.78 ns, 350 endpoints (fast)
     - 0
     - see record
     - 3054.72 x 1534.68 um, 78,474 cells
   * - :doc:`place-3`
     - 69ad763
     - detailed placement
     - -0.083
     - -0.552
     - not run
     - 0 (estimate)
     - not run
     - 3077.28 x 1546.02 um, 51%
   * - :doc:`route-2`
     - 61debc1
     - GDS and full sign-off
     - -2.68 (hd, routed, sign-off)
     - -290.5 (hd, routed, sign-off)
     - -0.083 ns, 34 endpoints (hd, fast); -0.43 ns (shift, slow)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um, 80,764 cells
   * - :doc:`route-3`
     - 492e69f
     - GDS and full sign-off
     - -3.62 (hd, routed, sign-off)
     - -231.1 (hd, routed, sign-off)
     - -0.499 ns, 175 endpoints (hd, fast)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um, 82,212 cells
   * - :doc:`route-4`
     - 01fc2c6
     - global route, stopped (overflow not cleared)
     - +0.045 (hd, clock tree stage, placement parasitics)
     - 0.000 (clock tree stage)
     - not timed after routing
     - 145 at placement, not cleared at routing
     - not run
     - 3077.28 x 1546.02 um
   * - :doc:`route-5`
     - 41c7b75
     - global route after repair, stopped (GRT-0183)
     - +0.024 (hd, clock tree stage, placement parasitics)
     - 0.000 (clock tree stage)
     - -0.023 ns (clock tree stage)
     - 0 at placement and at the first global route
     - not run
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.0`
     - a45a2a4
     - GDS and full sign-off, clean checkout
     - -10.21 (hd, routed, sign-off)
     - -582.9 (hd, routed, sign-off)
     - -0.376 ns, 15 endpoints (hd, fast)
     - 0
     - see the record
     - 3077.28 x 1546.02 um
   * - :doc:`route-6`
     - 6d47607
     - routing stage (release 1.0 repeated), and the 61debc1 flow to its routing stage beside it
     - -10.36 (vo_hd_clk, routing stage's extraction)
     - -135.6 (vo_hd_clk)
     - -0.379 ns (fast)
     - 0
     - 0 router markers
     - 3077.28 x 1546.02 um
   * - :doc:`route-7`
     - b7810ec
     - GDS and full sign-off (the ECO stage's database beside it failed LVS)
     - -0.412 (hd, routed, sign-off)
     - -0.733 (hd, routed, sign-off)
     - -0.135 ns, 11 endpoints (hd, slow); -0.089 ns, 4 endpoints (hd, fast)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`eco-1`
     - b7810ec with the ECO stage of d7d2f7c
     - ECO stage, GDS, sign-off of routing, LVS, parasitics, slack, electrical and clocks
     - -0.137 (hd, sign-off)
     - -0.720 (hd, sign-off)
     - -0.074 ns, 1 endpoint (hd, slow); -0.198 ns, 8 endpoints (hd, fast)
     - 0
     - router 0; sign-off DRC not run
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.1`
     - d7d2f7c
     - GDS after the ECO stage, full sign-off and views (release run)
     - -0.373 (hd, routed, sign-off)
     - -4.687 (hd, routed, sign-off)
     - -0.012 ns, 1 endpoint (hd, slow); fast passes
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`eco-2`
     - d7d2f7c with the ECO stage of 3936c86
     - ECO stage, GDS, sign-off of antennas, routing, LVS, parasitics, slack, electrical and clocks
     - -0.601 (hd, sign-off)
     - -2.177 (hd, sign-off)
     - -0.011 ns, 1 endpoint (hd, slow); fast passes
     - 0
     - router 0; sign-off DRC not run
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.2`
     - 5d56f79
     - GDS after the ECO stage, full sign-off and views (release run)
     - -0.387 (hd, routed, sign-off)
     - -1.174 (hd, routed, sign-off)
     - slow passes; -0.128 ns, 13 endpoints (hd, fast); -0.167 ns, 15 endpoints (shift, fast)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um, 83,038 cells
   * - :doc:`cts-1`
     - 6a14631 with trial changes
     - clock tree stage on release 1.2's placement, four trials
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.3`
     - 539fd44
     - GDS after the ECO stage, full sign-off and views; routing stage run three times
     - -0.159 (hd, routed, sign-off)
     - -0.922 (hd, routed, sign-off)
     - passes in every mode and corner (worst 0.054 ns, shift, fast)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.4` (trial)
     - 539fd44 with the ECO stage of af497d2
     - ECO stage on release 1.3's routed database, sign-off of clocks, electrical and slack
     - -0.065 (hd, sign-off)
     - -0.065 (hd, sign-off)
     - -0.065 ns, 32 endpoints (shift, fast)
     - 0
     - router 0; sign-off DRC not run
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.4`
     - d391665 (sign-off at d4986da)
     - GDS after the ECO stage from an empty build folder, full sign-off and views (release run)
     - 0.033 (hd, routed, sign-off)
     - 0 (hd, routed, sign-off)
     - passes in every mode and corner (worst 0.080 ns, fast)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`fix-1` (first trial)
     - d391665 with a fix stage
     - fix stage on release 1.4's ECO database, measured by the flow only
     - not timed by the sign-off
     - not timed by the sign-off
     - -0.41 ns at the fast corner (flow)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`fix-1` (release build)
     - aa01e3b and 2e5e5b4
     - fix stage and GDS on release 1.4's stages, sign-off; three output tree nets open
     - 0.039 (hd, routed, sign-off)
     - 0 (sign-off)
     - passes (worst 0.069 ns, fast)
     - 0
     - 0 (without the kit's extra rules); routing check 3 opens
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.5`
     - 9d4496d (sign-off at 0db651a)
     - GDS after the ECO stage from an empty build folder at 12 threads, full sign-off and views (release run)
     - -0.911 (hd, routed, sign-off)
     - -27.9 (hd, routed, sign-off)
     - passes in every mode and corner (worst 0.014 ns, shift, fast); removal -0.030 ns in shift
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um, 56,457 cells synthesized
   * - :doc:`release-1.6`
     - 27ac091
     - routing from an empty build folder at 8 threads; ECO stage stopped unfinished, no sign-off
     - -1.66 (hd, routed, before the ECO stage, flow's extraction)
     - -101.5 (hd, routed, before the ECO stage)
     - routing stage -0.412 ns (merged, fast)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.6`
     - 6b60a98 (ECO stage on 27ac091's routing)
     - ECO stage with surplus hold cells removed, GDS, full sign-off
     - -0.589 (hd, routed, sign-off)
     - -16.72 (hd, routed, sign-off)
     - -0.083 ns, 2 endpoints (hd, fast); 13 in shift
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.6`
     - 8fdc882 (ECO stage on 27ac091's routing)
     - ECO stage with weak drivers buffered, GDS; no sign-off
     - -0.119 (merged, routed, ECO stage's extraction)
     - -0.269 (merged, ECO stage)
     - -0.050 ns, 1 endpoint (merged, fast)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.6`
     - e990550 (ECO stage on 27ac091's routing)
     - ECO stage with a second round of hold pads, GDS; no sign-off
     - -0.119 (merged, routed, ECO stage's extraction)
     - -0.269 (merged, ECO stage)
     - -0.073 ns, 3 endpoints (merged, fast)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.6` (release build)
     - d2453ff (ECO stage on 27ac091's routing; sign-off at d372548)
     - ECO stage in two rounds, GDS, full sign-off and views
     - 0.022 (hd, routed, sign-off)
     - 0 (sign-off)
     - -0.055 ns, 2 endpoints (hd and sd, fast); 13 in shift
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um, 58,315 cells synthesized
   * - :doc:`eco-3`
     - 0ac0040 (ECO stage on 27ac091's routing)
     - ECO stage in two rounds with clock loads moved off routed detours, GDS, full sign-off and views; not the release
     - -0.147 (hd, routed, sign-off)
     - -0.267 (hd, sign-off)
     - -0.113 ns, 3 endpoints (hd and sd, fast); 34 in shift
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`eco-4`
     - d641511 (routing from an empty build folder on a new machine, 8 threads)
     - routing; its timing report reads release 1.6's routing figures
     - -1.723 (core_clk, routed, flow's extraction, merged)
     - -990.847 (core_clk, merged)
     - -0.412 ns (merged, fast)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`eco-4` (release 1.7)
     - 8f08477 (ECO stage on 27ac091's routing)
     - ECO stage in two rounds with clock loads moved off routed detours and hold chains, GDS, full sign-off and views
     - 0.078 (hd, routed, sign-off)
     - 0 (sign-off)
     - passes (0.025 ns hd and sd, 0.012 ns shift, fast)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`eco-4`
     - d3eaccf (ECO stage on 27ac091's routing)
     - ECO stage with surplus hold cells removed in its second round, GDS; no sign-off
     - -0.31 (merged, routed, ECO stage's extraction; recovery from hresetn)
     - -2.299 (merged, ECO stage)
     - passes (0.013 ns, merged, fast)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`antenna-1`
     - f06c1a0 (from an empty build folder on a new machine, 14 threads)
     - routing with diodes at the SRAM pins, ECO stage; strict antenna check on the routing stage and the ECO stage's first round; no finish stage, no sign-off
     - -1.983 (core_clk, routing stage, flow's extraction, merged); -0.231 after the ECO stage (merged, 18 endpoints)
     - -908.082 (core_clk, routing stage, merged)
     - -0.341 ns (routing stage, merged, fast); -0.021 ns, 1 endpoint, after the ECO stage (merged, fast)
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.8` (release 1.8)
     - f06c1a0 (from an empty build folder, 14 threads; signed off at 277d8df)
     - GDS, full sign-off, own checks and views; strict antenna check of the GDS
     - 0.006 (hd, routed, sign-off)
     - 0 (sign-off)
     - -0.021 ns, 1 endpoint (fast, every mode)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`route-8`
     - c554ec3 (8 threads, from the floorplan, with release 1.8's synthesized netlist)
     - routing stage; the ECO stage was stopped
     - -0.663 (core_clk, routing stage, flow's extraction, merged)
     - -8.659 (core_clk, routing stage, merged)
     - -0.054 ns (test_clk, routing stage, merged, fast); 0.032 ns core_clk
     - 0
     - router 0
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.9` (release 1.9)
     - c554ec3 through routing (runs/route-8.rst), ECO stage at 5331aee, antenna stage and finish at ca27e07 (8 threads)
     - GDS, full sign-off (SIGNOFF FAIL on the clocks pending row alone, goals open), own checks and views; strict antenna check of the GDS
     - 0.023 (hd, routed, sign-off)
     - 0 (sign-off)
     - 0.057 ns (fast, every mode)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
   * - :doc:`release-1.10` (release 1.10)
     - c554ec3 through routing (runs/route-8.rst), ECO stage at 5331aee, skew and antenna stages and finish at 3e1af62 (8 threads)
     - GDS, full sign-off (SIGNOFF OPEN, only goals open), own checks and views; strict antenna check of the GDS
     - 0.026 (hd, routed, sign-off)
     - 0 (sign-off)
     - 0.049 ns (fast, every mode)
     - 0
     - 0 (without the kit's extra rules)
     - 3077.28 x 1546.02 um
