Fix stage trials
================

Release 1.4 left six electrical pins at the slow corner, on four nets that
the ECO stage had changed and repaired on placement estimates (a read
multiplexer gate of the register block's status word at 345 fF and 4.4 ns of
slew, and three drivers just over 300 fF). A fix stage after the ECO stage
(commit aa01e3b, ``flow/guntur_frc/fix.tcl``) was tried on release 1.4's ECO
database. In a session of its own it reads the ECO stage's extraction,
buffers each standard-cell net that misses a slew or capacitance limit with
an ``sg13g2_buf_8`` beside its driver, seats only the new buffers, routes
their nets, repairs antennas once and measures the result on its own
extraction. It is not in the flow: commit 0780df3 takes it back out.

.. code-block:: text

   fix: core_stat\[172\] buffered beside core_stat\[172\]_sg13g2_dfrbpq_1_Q
   fix: net37927 buffered beside hold37933
   fix: net29079 buffered beside place29079
   fix: reg_core_stat\[163\]_sg13g2_a22oi_1_A2_Y buffered beside reg_core_stat\[163\]_sg13g2_a22oi_1_A2

First trial
-----------

The first version also took the wires off every net under a non-default
rule (the output tree's trunk), as the ECO stage does, because the detailed
router reroutes those nets in any case. Its own measure found no electrical
miss, but hold failed at the fast corner in shift:

.. code-block:: text

   PASS fix electrical: 0 pins over a slew or capacitance limit
   FAIL fix hold_fast: worst -0.410515 ns
   FAIL fix hold_slow: worst -0.232563 ns

The worst path runs from ``u_vo_cfg_crossing.hold[3]`` to
``u_video_output.cfg[3]``. Its capture clock passes a rerouted leaf net of the
output configuration crossing's gated clock, whose buffer now took 0.59 ns,
about 0.5 ns more than on the ECO stage's routes.

Second trial and the release build
----------------------------------

The second version removes the non-default rule from those nets and keeps
their wires, so that only the buffers' nets are routed again. Its own measure
passed electrical and hold (0.069 ns fast, 0.109 ns slow), with the same
figures in a trial at 4 threads and in the release build at 8 threads. Its
setup figure, -0.296 ns, is the antenna diode endpoint behind ``hresetn``
that only the merged place-and-route constraints time (runs/release-1.4.rst,
Diagnosis).

The sign-off of that build (commit aa01e3b, with 2e5e5b4 for the finish
stage) passed electrical (28 of 28 items), slack (worst setup 0.039 ns, hold
0.069 ns), clocks, power, gate
simulation and the function checks, and failed the parasitics check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 376 s
           fail slow_1p08V_125C: 3 of 80159 loaded nets have no or partial parasitics (unrouted or open?):
           clknet_1_1__leaf_clk_vo, clknet_5_20_0_clk_vo_regs, clknet_3_7_0_u_vo_cfg_crossing.dst_gclk

The routing check and LVS found the same three nets open, with
minimum-area errors on Metal2 to Metal5 along them:

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 1072 s
           fail opens: 3 of 80171 signal nets open: clknet_3_7_0_u_vo_cfg_crossing.dst_gclk (clkload2006/A on
           Metal1 at 1606.068 1094.515 um does not reach u_video_output.cfg[31]_sg13g2_dfrbpq_1_Q/CLK), ...
   FAIL  lvs          10 of 11 items passed, 1266 s
           fail opens: 3 opens: clknet_3_7_0_u_vo_cfg_crossing.dst_gclk is in 3 pieces, ...

All three are output tree nets that had carried the non-default rule. With
the rule gone, the detailed router still reworked their double-width wires
and left them partly connected, as the ECO stage's router did when it
started from such saved wires (runs/eco-1.rst). DRC and IR drop passed. The first sign-off of the same
build had also failed the grid check, with 330,814 supply pins of new fill
cells on no net, because the stage tied the fill cells' supply pins only when
it had inserted antenna diodes. Commit 2e5e5b4 tied them in the finish
stage.

A next attempt would keep the non-default rule and the wires, and stop the
detailed router from touching those nets, or make the buffer insertion part
of the ECO stage before its detailed route.

What was not run
----------------

The sign-off was stopped before its RTL comparison ended, the project's own
checks and the views on this build were stopped as well, and nothing of it
was signed off.
