Release 1.4 run
===============

``make gds`` from an empty build folder at 8 threads in a clone of commit
217aee0, then ``make signoff RECORD=1``, with ``make views-write check-views
views-bad`` beside it on the same build. Commits af497d2 and d391665, which
change only the ECO stage's script, came into the clone before the ECO stage
started, so every stage's inputs are those of d391665. The stages ran from
21:17 UTC: synthesis to placement in 18 minutes, the clock tree stage in 9,
routing from 21:44 to 23:04 (80 minutes), the ECO stage until 23:49
(45 minutes), and the GDS at 23:50, 2 hours 33 minutes in all. The first
sign-off ran from 23:51 to 00:17. It found nothing failing under the slack
and clocks rows of ``signoff/pending``, so it ended with SIGNOFF FAIL for those
two stale rows. The rows were removed in d4986da, and ``make signoff
RECORD=1`` ran again at that commit on the same build from 00:50 to 01:23,
with every stage kept. The figures below are from that second run, and the
first gave the same ones.

The commits carry these changes against release 1.3 (539fd44):

- 217aee0, placement: every SRAM read-capture flop is moved beside its data
  pin after global placement (``read capture: 384 flops moved beside their
  SRAM pins``). In release 1.3 these flops stood up to 290 um from their pins.
- 217aee0, clock tree stage: every sink more than 300 um from its driver moves
  to a leaf buffer of the same net within 60 um with room for it, or gets a
  new buffer of that leaf's type beside it (``far clock sinks: 17 moved to a
  leaf buffer beside them, 21 given a buffer of their own``).
- 217aee0, ECO stage: an SRAM input pin over a limit on the extraction gets a
  buffer beside it, and the setup repair keeps a 0.2 ns margin. In release
  1.3 that repair ended at +0.013 ns on placement estimates and the stage's
  own extraction then read -0.159 ns.
- af497d2, ECO stage: clock pins over 0.15 ns of slew at the slow corner are
  driven through a buffer beside them, shared by up to eight pins of one net
  within 60 um. The mux pad that overshoots its goal is now removed by the
  instance that ``insert_buffer`` returns, because the command appends a
  number to the name that it is given.
- d391665, ECO stage: an SRAM output pin over a limit has its one load moved
  beside the pin, whether that is the capture flop or a buffer in front of it.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN guntur_frc (not signed off): 27 passed; open: electrical

Passed: design, size, bench (21 of 21), placement, structure, antenna, grid,
equivalence, crossings, coverage (lines 97.8%, branches 96.3%), macros,
parasitics, corners, slack, power (125.9 mW), constraints, clocks,
exceptions, SDC, gate simulation, mutants (29 of 30 and 19 of 20), routing,
LVS, IR drop (0.232% on VDD, 0.097% on VSS), DRC (without the kit's extra
rules), RTL comparison, goals.

.. code-block:: text

   fail slew/hd/slow_1p08V_125C: 2 pins over; worst reg_core_stat[91]_sg13g2_a22oi_1_A2_Y_sg13g2_nand3_1_A/B 4.435 ns
        (at most 2.507), reg_core_stat[163]_sg13g2_a22oi_1_A2/Y 4.418 ns (at most 2.507)
   fail capacitance/hd/slow_1p08V_125C: 4 pins over; worst reg_core_stat[163]_sg13g2_a22oi_1_A2/Y 345.1 fF (at most 300),
        hold37933/X 304.8 fF (at most 300)

Setup, hold and removal from the sign-off, worst slack in ns:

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
     - 0.033
     - 1.576 and 2.311
     - 0.109
     - 0.122
     - 0.080
     - 0.332 (fast)
   * - sd
     - 0.033
     - 1.576 and 2.311
     - 0.109
     - 0.122
     - 0.080
     - 0.332 (fast)
   * - shift
     - 15.3
     - 16.9 and 17.5
     - 0.109
     - 0.122
     - 0.080
     - 0.098 (fast)

The worst setup path runs from the write engine's ``head_start_seen[0]`` into
a capture queue level register (``cq_level[8]``). Port register skew passes
for every clock: core_clk 0.199 ns, cap_hd_clk 0.176 ns, vo_hd_clk 0.022 ns
and hclk 0.272 ns in hd at the slow corner, and test_clk 0.761 ns in shift
(limit 1.2 ns). The worst clock pin slew at the typical corner is 87 ps
(limit 150 ps). The electrical misses are at the slow and typical corners
only.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 (539fd44)
     - Release 1.4 (d391665)
   * - setup, hd, slow
     - -0.159 ns, 12 endpoints, TNS -0.92 ns
     - passes (0.033 ns)
   * - hold, every mode and corner
     - passes (worst 0.054 ns, shift, fast)
     - passes (worst 0.080 ns, fast)
   * - slew, capacitance, fanout (hd, slow)
     - 4, 8 and 0 pins, all at staging SRAM pins
     - 2, 4 and 0 pins, at four register block nets
   * - clock pin slew, typical
     - 627 ps on 23 pins
     - passes (87 ps)
   * - port register skew
     - cap_hd_clk 0.503 ns
     - passes (worst 0.272 ns, hclk)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - IR drop
     - 0.147% (VDD), 0.111% (VSS)
     - 0.232% (VDD), 0.097% (VSS)
   * - power, wire length
     - 126.1 mW, 5.97 m
     - 125.9 mW, 5.88 m

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux pulse width
     - PASS at both corners: slow 3.247 ns (output mux, limit 3.030) and
       6.615 ns (capture mux, limit 6.061); fast 3.327 and 6.684 ns
   * - reset check
     - PASS
   * - scan shift
     - PASS, 8 chains, no bit lost
   * - floorplan check
     - PASS (51.4%, every region at or under 58.3%)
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
     - 3.102, 3.400, 3.916, skew 0.814
     - 1.480, 1.612, 1.968, skew 0.488
     - 3.348, 3.647, 4.162
   * - capture
     - 3.315, 3.565, 3.798, skew 0.483
     - 1.462, 1.672, 1.869, skew 0.407
     - 3.562, 3.812, 4.046
   * - output
     - 3.173, 3.374, 3.826, skew 0.653
     - 1.472, 1.580, 1.828, skew 0.356
     - 3.411, 3.612, 4.064
   * - register
     - 3.054, 3.386, 3.649, skew 0.595
     - 1.367, 1.542, 1.729, skew 0.362
     - 3.302, 3.634, 3.897

Release 1.3 had core 0.761, capture 0.780, output 0.575 and register 0.497 ns
of skew in hd at the slow corner. The capture tree now meets the skew limit
and the output tree misses it.

Diagnosis
---------

With the read-capture flops beside their pins, the ECO stage found no
capacitance miss at an SRAM output on the routing stage's extraction
(``read capture: 0 flops moved beside their SRAM pins``), and three SRAM
data inputs over their slew limit got a buffer beside the pin. The far sink
hang in the clock tree stage moved the output configuration registers and the
capture lane registers that had hung on leaf nets across a macro row, so the
ECO stage needed only four clock pin buffers (``eco: round 1, 4 buffers for
clock pins over the slew goal``). Clock pin slew and the capture clock's port
register skew then pass.

The 0.2 ns setup margin let the ECO stage's setup repair work on 326
endpoints instead of 60, and the routed result passes setup in every mode.
The stage's own measure still shows one setup miss (-0.305 ns), on an antenna
diode's input behind the register block's reset (``hresetn`` to
``ANTENNA_18/A``). Only the merged place-and-route constraints time it, under
their 5 ns limit from the reset ports, and the sign-off modes have no such
endpoint.

The four nets left over the electrical limits are nets that the ECO stage
itself changed and repaired on placement estimates: a read multiplexer gate
of the register block's status word (``reg_core_stat[163]``, an
``sg13g2_a22oi_1`` driving 345 fF at 4.4 ns of slew), a hold buffer, a
placement buffer and a status flop, each just over the 300 fF limit once
routed. The output tree's skew (0.653 ns) is set by the output configuration
registers behind the configuration crossing's gated clock (up to 3.826 ns
against the tree's mean of 3.374 ns). They sit across a staging row from
their leaf drivers and hang on the buffers that the clock tree and ECO stages
gave them.

Trials
------

The ECO stage of af497d2 ran first on release 1.3's routed database in a
folder of its own (4 threads, 78 minutes). Its own measure read no slew miss,
6 capacitance misses at the slow corner, setup -0.065 ns on one endpoint and
hold -0.065 ns on 18 endpoints at the fast corner, and a sign-off of
``clocks``, ``electrical`` and ``slack`` on it passed the clock pin slew,
while the capture clock's port register skew still missed (0.508 ns).
The hold misses were output configuration registers whose clock pins the
stage had given new buffers, so the far sink hang went into the clock tree
stage, where the later hold repairs see it. That trial's script file was
edited while it ran, and OpenROAD reads a script as it goes: the session
stopped after its measure with ``[ERROR STA-0562] tee -qort_file is not a
known keyword or flag``, a line spliced from the old and new files. A stage
script must not be edited while a stage reads it.

A fix stage that buffers each net still over a limit beside its driver, in a
session of its own after the ECO stage, was tried on this release's ECO
database. It removed all six electrical misses in its own measure, but it
rerouted the output tree's nets under a non-default rule, as the ECO stage
does, and one output configuration leaf net came out about 0.5 ns slower:
hold then missed by 0.41 ns at the fast corner in shift (``u_vo_cfg_crossing.hold[3]``
to ``u_video_output.cfg[3]``). A second version and its sign-off are in
runs/fix-1.rst. It is not part of the flow.

Hand-off views
--------------

``make views-write check-views views-bad`` on this build: all eight views
pass their checks, and each check rejects its broken view, as does the
flow's own abstract.

.. image:: release-1.4.png
   :width: 600

What was not run
----------------

The ``--release`` sign-off was not run on this build. The kit's extra DRC
rules were left out, and density was not checked. The SRAMs are black boxes
in DRC and LVS. The lock item was not applicable in this checkout, so the
limits file was not compared.
