# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. It has no hierarchy, so there is no timing across levels to close.

![Routed layout, release 1.10](runs/release-1.10.png)

This design is not signed off: the sign-off of release 1.10 gave SIGNOFF
OPEN with 28 items passed, where only the goals stand open (the capture
throughput is 284.6 Mpixel/s against 288, `signoff/pending`). Release 1.10
(runs/release-1.10.rst) is the layout of commit c554ec3 with the ECO stage
run at 5331aee and the skew stage, the antenna stage and the finish at
3e1af62, and the database that the hand-off views come from. It is the last
finished layout.

- Setup (worst 0.026 ns), hold (0.049 ns at the fast corner), recovery and
  removal pass in hd, sd and shift at every corner.
- Port register skew passes on every clock (`cap_hd_clk` 0.168 ns at the
  slow corner, `test_clk` 1.020 ns in shift against 1.2).
- No pin is over a slew, capacitance or fanout limit.
- The strict antenna check of its GDS finds no item at any rule.
- The clock report fails only on insertion: every tree misses the 2.7 ns
  target (3.316 to 3.598 ns in hd at the slow corner). Every tree's skew
  meets 0.6 ns in every mode and corner (0.354 to 0.404 ns at the slow
  corner, 0.229 to 0.299 ns at the fast), and each tree's skew and
  greatest insertion are under release 1.4's figures (runs/release-1.4.rst).

Release 1.4 (commit d4986da, build of d391665, runs/release-1.4.rst) passed
setup, hold and clocks on the RTL before release 1.5's mends.

RTL freeze: the RTL was frozen at commit b3bbcbd. It was changed after the
freeze for timing in the register port (2d75da4, doc/plan.rst, Register port)
and the write engine (889c178, doc/plan.rst, Sizes and floorplan), and for
faults: the raster in 9647d44 (doc/design_review.rst, LANE-1), and for
release 1.5 nine design faults (runs/release-1.5.rst):

- a picture start marker that the write engine dropped after 31 cycles
  without a decision (WE-1)
- a picture whose last line ended short, whose words waited for the next
  picture (the capture queues now signal end and abort markers)
- the read scheduler's ring rules: a reader may follow the writer, slot A is
  overtaken only when the cameras' scan matches the raster's, a reader past
  E counts as E, and each camera's trail is shortened by its own D
  (SCH-3 to SCH-6)
- a configuration written while a domain was held in reset, which the first
  snapshot after the release did not carry (word crossings)
- an assertion of the write engine that fired on legal B stalls
- the AXI4 port's flops, which now see a core reset only on a clock edge
  (RST-1, RST-2)
- the constraints on `hresetn`, which now take the AHB-Lite input budget

For release 1.6 the read side was changed for three more faults of the ring
rules and for timing (runs/release-1.6.rst):

- a followed picture that failed, which was read to its end so that the
  lines it never wrote showed an older picture (SCH-9)
- following, which read lines of the writer's picture before they were
  written or their writes answered (SCH-11). Prefetch now reads a line of a
  followed picture only once the write engine holds a write response for a
  later line of it, and otherwise the same line of A.
- a camera picture start decided across an output picture start, which saw
  the new reader line with the old pairs and slipped (SCH-12)
- the slip count, now incremented a cycle after the decision

The interface now requires `CTRL.INTERLACED` to equal `CTRL.SD` (SCH-8),
which every mode of the requirements has.

The ring rules and the reset of the AXI4 port change the architecture, and
each change got a review read (doc/design_review.rst), the changes of
release 1.6 too. The outline is the
one derived at the RTL freeze, where at 52% utilization the frozen netlist
gave a die of 3077.28 um x 1546.02 um (4,757,536 um2, runs/place-3.rst). The
mends grew the netlist by 2.7%, so the floorplan keeps that outline and the
estimate of placed area fills 53.4% of its core.

| Target | Specification | Release 1.8 (f06c1a0) | Release 1.7 (8f08477 on 27ac091) | Release 1.4 (d391665) |
| --- | --- | --- | --- | --- |
| setup, hd and sd, slow corner | WNS 0 | passes (0.006 ns) | passes (0.078 ns) | passes (0.033 ns) |
| hrdata output setup, slow | 0 | passes (every output 0.225 ns or more) | passes (1.684 ns) | passes |
| hold, hd and sd | WNS 0 | slow passes (0.161 ns); fast -0.021 ns, 1 endpoint (output domain) | passes (slow 0.228 ns, fast 0.025 ns) | passes (slow 0.109 ns, fast 0.080 ns) |
| recovery and removal | WNS 0 | pass (recovery 0.325 ns in hd, slow; removal 0.133 ns in shift, fast) | pass (recovery 0.462 ns in hd, slow; removal 0.071 ns in shift, fast) | pass |
| hold, shift | WNS 0 | -0.021 ns, 1 endpoint (fast) | passes (0.012 ns, fast) | passes (0.080 ns, fast) |
| slew, capacitance, fanout (hd, slow) | none over | 0, 0 and 0 pins | 0, 1 and 0 pins | 2, 4 and 0 pins |
| clock pin slew, typical | 150 ps | passes (102 ps) | passes | passes (87 ps) |
| port register skew | 0.5 ns (1.2 ns in shift) | cap_hd_clk 0.732 ns (slow) and 0.580 ns (typical); core, cap_sd, vo, hclk and test_clk pass | cap_hd_clk 0.640 ns (slow) and 0.508 ns (typical); core, cap_sd, vo, hclk and test_clk pass | passes (worst 0.272 ns, hclk; test_clk 0.761 ns) |
| clock insertion, routed (hd, slow) | 2.7 ns or less | greatest 3.436 ns (output) to 4.203 ns (register) | greatest 3.672 ns (core) to 4.090 ns (capture) | 3.65 ns (register) to 3.92 ns (core) |
| clock skew, routed (hd, slow) | 0.6 ns or less | 0.456 ns (output) to 1.024 ns (core) | 0.826 ns (capture) to 0.981 ns (core) | 0.48 ns (capture) to 0.81 ns (core) |
| antennas | none | none by `check_antennas`; the strict antenna check finds one cell on an input port net at 201.2 and none at an SRAM | none by `check_antennas`; the strict antenna check was not run on its GDS, which has no diode at the SRAM pins | none by `check_antennas` |
| DRC, LVS | clean | clean (DRC without the kit's extra rules) | clean (DRC without the kit's extra rules) | clean (DRC without the kit's extra rules) |
| static IR drop | 2.5% per rail | 0.202% (VDD), 0.116% (VSS) | 0.202% (VDD), 0.118% (VSS) | 0.232% (VDD), 0.097% (VSS) |
| mux pulse width, both corners | 45% of the faster period (3.03 and 6.061 ns) | PASS, slow 3.237 and 6.595 ns, fast 3.327 and 6.684 ns | PASS, slow 3.237 and 6.594 ns, fast 3.327 and 6.684 ns | PASS, slow 3.247 and 6.615 ns, fast 3.327 and 6.684 ns |
| control outputs after reset | none unknown | PASS | PASS | PASS |
| scan shift | no bit lost | PASS | PASS | PASS |
| capture and output throughput | 288 Mpixel/s | capture misses (284.6 Mpixel/s), output 288.0 Mpixel/s | capture misses (284.6 Mpixel/s), output 288.0 Mpixel/s | the workload of its time gave 297 and 297, a rate inside the lines that is not sustained |
| bench | every run passes in 40 s | 21 of 21 items; the runs took 97 s together in the sign-off | 21 of 21 items; the runs took 72 s together in the sign-off | 21 of 21 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 |
| utilization | 52% | 53.3% (floorplan check) in the outline of the RTL freeze | 53.3% (floorplan check) in the outline of the RTL freeze | 51.4% |
| power | none set | 142.9 mW | 142.8 mW | 125.9 mW |

Release 1.0 (a45a2a4, runs/release-1.0.rst) had setup at -10.21 ns,
release 1.1 (d7d2f7c, runs/release-1.1.rst) at -0.373 ns and release 1.2
(5d56f79, runs/release-1.2.rst) at -0.387 ns and release 1.3 (539fd44,
runs/release-1.3.rst) at -0.159 ns. The runs table is
in runs/README.rst. Release 1.10's figures are in the list at the top and in
runs/release-1.10.rst, release 1.9's in runs/release-1.9.rst; the table
above is of release 1.8 and before.

## Open items

- The routing and ECO stages' antenna loops put the fill back without
  `global_connect` when a pass adds no diode. The antenna stage ties the
  fill after them and checks that no supply pin is on no net.
- Every tree stays over the 2.7 ns insertion target. In release 1.8 the greatest insertion is 3.436 to 4.203 ns and the
  skew 0.456 to 1.024 ns at the slow corner in `hd`, against release 1.4's
  3.65 to 3.92 ns and 0.48 to 0.81 ns; only the output tree is within
  release 1.4's figures. The core tree's latency balancer adds about 1 ns of
  delay buffers against the clock gates' subtrees, and the other trees are
  padded to its mean, which keeps the shift hold repair off the crossings.
  Splitting the clock gates by eight and building without the insertion
  delay lowered the core tree's mean by 0.6 ns but left the gated flops
  0.5 ns behind (runs/cts-1.rst). The late tails are clock loads behind nets
  routed round the staging row. From commit e84377d the crossing gaps are
  160 um wide (80 before), and the clock tree stage moves each clock load
  that lies across a macro row from its driver to a net of its own side.
  The clock nets whose global routes ran over 300 um beyond their pins fell
  from 53 to 8. On that layout's routing stage (runs/route-8.rst) every
  tree's skew is 0.599 ns or less in every mode and corner, and the
  greatest insertion 3.363 to 3.594 ns in `hd` at the slow corner, within
  release 1.4's figures but for the capture tree's skew (0.574 against
  0.483 ns). Release 1.9 is that layout finished, and release 1.10 is
  release 1.9 with the skew stage below.
- Release 1.10's skew stage pads the trees' early branches
  (`flow/guntur_frc/skew.tcl`, doc/plan.rst): skew 0.354 to 0.404 ns in hd
  at the slow corner, against release 1.9's 0.508 to 0.628 ns. The pads
  delay the trees' early registers, while the glitch-free muxes' input-0
  flops stay early in shift, so `test_clk` port register skew rose from
  0.910 to 1.020 ns (limit 1.2). The stage repeats the ECO stage's removal
  of changed nets' wires and its routing layer settings, since moving them
  out of `eco.tcl` would change that stage's inputs and run it again.
- Asserting a domain reset cuts the selected clock's high phase at the
  glitch-free mux (doc/design_review.rst, MUX-1). No check covers it.
- Moving the register domain into the west corridor met placement timing
  but packed it into two clusters and left 145 overflow (runs/route-4.rst).
- While its raster waited for configuration after a short output reset
  (about 35 ns or less), the output lane took a queue entry in every cycle
  instead of every other one, which tripped the bench's "popped while empty"
  assertion. The raster now turns its phase while it waits (9647d44), and
  bench run `test=reset_vo` applies 24 pulses of 1.5 to 14.25 ns in active
  lines (`+vo_pulses=24`). Releases 1.2 to 1.4 have the fix.
- The capture side sustains 284.6 Mpixel/s, short of the specification's
  288 (bench run `test=workload`). Each camera line begins with a line start
  marker, which takes one write engine cycle. When the four cameras begin
  their lines together, the engine then waits two more cycles, because every
  camera is still busy with its own marker. In the run's window of 3,582 core
  cycles the engine stored 3,540 pixel pairs and 27 line starts.
- Two mutants of the default draw survive (1 and 92), and no bench run that
  passes on the design as it stands can catch them. The mutant check of
  commit 9d4496d catches 29 of 30 and 19 of 20. Mutant 31 (the AXI4 master's
  `serve_now` stuck at 1 in the read error count) survived the first draw on
  the changed master, and `test=reset_core` now catches it with error
  responses on the beats owed at a core reset.
- Mutant 1 (the write engine's `job_cam` without its reset) is equivalent.
  Every use of `job_cam` is qualified by `job_active`, which is reset, and
  `job_cam` is loaded in the cycle that sets `job_active`. An unbounded
  comparison (abc pdr) of release 1.4's write engine with and without that
  reset, from any power-up state with a reset in the first cycle and any
  inputs after it, proved every output equal in 30 minutes. It was not
  repeated on release 1.5's write engine. The sign-off's own proof stops
  after a minute, so it still counts the mutant as a survivor.
- Mutant 0 (bit 0 of output queue 1's write address cleared in every cycle
  without a write) shows only when a `vo_rst_n` pulse splits one of the
  synthesizer's groups of four writes to queue 1 and leaves an odd number of
  them after the queue's write side leaves reset. In release 1.4 four of the
  24 pulses of `test=reset_vo` did so. The catch rests on such pulses, and a
  timing change elsewhere can move it.
- Three findings of the reviews of the ring rules are open
  (doc/design_review.rst). A camera that changes its timing without a
  capture reset keeps its old A_cam for one picture, which can tear it
  (SCH-7). A followed camera can be black for one output picture after a
  failed picture, when the ring holds only one other complete picture and
  the camera is faster than the raster (SCH-14). With lines of fewer than
  128 pixels, or a write port that falls behind, lines of a followed
  picture are read from A although the writer is ahead (SCH-16). So are
  the last line of the first field and the first lines of the second field
  in an interlaced raster, when the writer is less than about a field
  blanking ahead, because prefetch reads them at the end of the first field.
- The bench has no case of its own for a followed picture that fails by
  `CTRL.ENABLE` cleared, a register reset, a lost word or an error
  response. A capture reset and a short picture are tested, and the bench
  memory checks every read of B in every run. Its check that whole lines
  of a completed followed picture are read from B allows a read latency
  margin that was measured (241 cycles at least over every run), not
  derived.
- A `CTRL.ENABLE` clear that starts after a camera's picture has ended makes
  the next `P_cam` span the skipped pictures (Guntur-FRC interface, section
  AHB-Lite registers), which moves that camera's display phase for one
  picture.
- A picture start that reaches the scheduler between the write engine's
  choice of a marker job and its first cycle is still dropped untaken. It
  needs two picture starts of one camera within one AXI4 stall, and no
  bench run makes it.
- The bench runs take 50 to 61 s of simulation together (97 s in release 1.8's sign-off, beside other runs), over the 40 s that
  the sign-off suggests for its gate simulation and mutant runs.
- Mutant 92 (bit 2 of the write engine's discard count inverted before the
  increment) ends a discard job after 60 words instead of 64. No bench run
  has a discard job that long. With camera lines four times the output line
  it moved 196 of 224 write bursts by a few cycles, but not their order or
  addresses, and the interface leaves that timing free.
- The sign-off leaves out the kit's extra DRC rules, as a release of this
  size does; they passed on the first routed run.

## Tools

You need the `signoff` command (version 1.6d was used), which is the project's
sign-off, and the installed OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Test

    make -j2 test

This runs `signoff run signoff/guntur_frc.toml --only lock,design,bench,coverage,mutants`
beside the flow through placement (`make ci-place`, which fails on an
unconstrained endpoint, an SDC query that matches nothing, an illegal macro
or an unconnected supply), then `signoff run --early` on the placed database
and the floorplan check with its rejected bad case. It also runs two checks
that zero-delay simulation cannot make, each with a rejected bad case: that no
AXI4 protocol flop has a combinational path from the core reset or a flop on
it (`make check-reset-paths`, Yosys on the RTL), and that `hresetn` is timed
with the AHB-Lite input budget, with recovery and removal on every register
port flop that it clears (`make check-hresetn-timing`, OpenSTA on the
synthesized netlist with the `hd` and `sd` constraints). It also shows that
the strict antenna check below rejects a gate whose diode only Metal3 joins
(`make check-antenna-strict-bad`, KLayout on a small generated layout). The verdicts are
SIGNOFF PARTIAL or OPEN while the items in `signoff/pending` are open.

Bench run `test=workload` gives the throughput figures, with four cameras
and an output raster whose lines carry 256 active samples in 264, or
288 Mpixel/s on average. For capture, the bench holds W at the start of one
picture until every camera is 160 pixel pairs ahead of memory, and the
cameras keep that backlog up through the picture. The figure is the pixel
pairs stored per core cycle, at two pixels a pair and 144 MHz, over the
stretch in which every camera stays at least 96 pairs ahead. That is more
than a 16-beat burst in every capture queue, so the write engine is the
limit. For output, the figure is the pixels of whole lines that the lanes
send over the active lines of one picture, and the run fails on any
underflow.

## Sign-off

    make signoff

This rebuilds the design to GDS, then runs the whole sign-off and, beside it,
the project's own checks on the final netlist (clock skew and insertion per
tree, the floorplan check, the four-state reset check, the mux pulse-width
check with the SPEF, the scan shift check, the two reset checks above and
the strict antenna check on the GDS, each with its rejected bad case). From an empty `build/` it takes about three and a quarter hours on 15
cores: 2 hours 45 minutes to the GDS (89 minutes of it in the routing stage
and 43 in the ECO stage) and 26 minutes of sign-off in release 1.1, with the
own checks taking 32 minutes beside it. In release 1.2 the stages from the
floorplan on took 2 hours 28 minutes (81 in routing, 44 in the ECO stage)
and the sign-off 20 minutes. In release 1.3 the last routing stage took
86 minutes, the ECO stage 45 and the sign-off 21. In release 1.4 the build
from an empty folder took 2 hours 33 minutes to the GDS (80 minutes of
routing, 45 of ECO) and the sign-off 26 minutes. In release 1.5, at 12
threads, it took 2 hours 42 minutes to the GDS (84 minutes of routing, 39
of ECO) and the sign-off 27 minutes. In release 1.6 the ECO stage took
92 minutes in two rounds on the routed database and the sign-off 30
minutes. In release 1.7, on a new machine from an empty folder at 8
threads, synthesis took 1 minute, the floorplan to the clock tree stage 30
minutes and the routing stage 112 minutes; the ECO stage took 138 minutes
in two rounds beside a second ECO stage run, and the sign-off 63
minutes beside the views, the own checks and that run. In release 1.8, on a
new machine from an empty folder at 14 threads, the floorplan to the clock
tree stage took 47 minutes, the routing stage 143, the ECO stage 138 in two
rounds and the finish stage 2, and the sign-off 46 minutes beside the own
checks and the views. In release 1.10 the skew stage took 39 minutes, the antenna stage 25 and the
sign-off 78 beside the own checks, the views and a CI rehearsal. The stages
are `make synth floorplan pdn place cts route eco skew antenna finish gds`,
each kept in `build/` and
rerun only when its inputs change. The ECO stage (`flow/guntur_frc/eco.tcl`)
repairs slew, capacitance, fanout, setup and hold on the routed database's
own extraction and routes the changed nets again (runs/eco-1.rst). The skew
stage (`flow/guntur_frc/skew.tcl`) pads the clock trees' early branches on
its database, and the antenna stage repairs antennas once more with the
SRAM inputs' own metal counted; the finish stage reads the antenna stage's
database. `make signoff RECORD=1` also writes the sign-off's
figures to `runs/signoff.csv`. `make congestion-map` draws the
global route's use of each gcell.

The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules =
false`), as a release of over 10,000 cells does. They took most of the 2.9
hours of DRC in the first routed run, where they passed.

The project's own checks stand for what the sign-off command does not
measure: scan shift through every chain, no unknown control output after
reset, the glitch-free muxes' narrowest pulse, skew and insertion delay
per tree in every mode and corner, and antennas across the SRAMs' edges.
The sign-off's antenna item runs `check_antennas`, which sees nothing inside
an SRAM but what its LEF states, and the kit's antenna deck counts a diode or
a driver that only a higher metal joins. `make check-antenna-strict` reads
the GDS, the SRAMs' metal and gates too, with a stricter copy of the kit's
deck that counts a diode or a driver for a layer only where the metal up to
that layer joins it (`scripts/antenna_strict.py`; the copy is written from
the kit's deck at run time). It takes over half an hour. `make
check-antenna-strict-bad` shows that it rejects a gate whose diode only
Metal3 joins.

`make correlation` sets the flow's worst setup and hold slack per clock, mode
and corner beside the sign-off's on the finished database, and flags every
difference over 0.1 ns. The flow scales the layer capacitance and its
extracted SPEF by 1.12 at the slow corner and 0.88 at the fast, as the
sign-off does, and the routing stage then agreed with the sign-off's worst
setup slack in release 1.0.

## Hand-off views

`make views` builds the views for the chip top into `build/guntur_frc/views`
from the finished database, `make check-views` holds each view to that
database, and `make views-bad` shows that each check rejects a broken view.
`make views-write` writes the views without touching any stage.

| View | File | Rests on |
| --- | --- | --- |
| Layout | `guntur_frc.gds` | The flow's GDS, with the kit's SRAM layouts (empty bit-cell shells). |
| Abstract | `guntur_frc.lef` | Pins as placed (north Metal4, west Metal3, supplies TopMetal1); Metal1 to Metal5 and TopMetal1 obstructed over the outline, clear of each pin by the layer's spacing. |
| Netlist | `guntur_frc.v`, `guntur_frc_supply.v` | The database without fill cells, the second with supply pins. |
| Parasitics | `guntur_frc_{slow,typical,fast}.spef` | One extraction with the kit's nominal rules; slow and fast scale the capacitance by 1.12 and 0.88, so treat them as estimates. |
| Timing models | `guntur_frc_{hd,sd,shift}_{slow,typical,fast}.lib` | `write_timing_model`, one mode and corner a session; no derates or uncertainty; only the latest clock-to-output, so hold on outputs is optimistic. |
| Constraints | `guntur_frc_{hd,sd,shift}.sdc` | The mode files of `constraints/` below a header. |
| Pin order | `guntur_frc.pins` | The database's placed pins; the north order is the hub's. |

The views were built on the release 1.8 build and checked beside its
sign-off: all eight checks pass, and each check rejects its broken view.

## Releases

Release 1.8 is the build of commit f06c1a0 from an empty build folder at
14 threads (`NUM_THREADS=14`; the flow's default is now 8), with `make
signoff RECORD=1` and the views run on that build at commit 277d8df, whose
flow files equal f06c1a0's but for the paths that the strict antenna check
gives KLayout (runs/antenna-1.rst, runs/release-1.8.rst). Nothing is signed
off. The verdict was SIGNOFF FAIL, 25 items passed: slack failed on one hold
endpoint, electrical failed only on its pending row (since removed), and
clocks and goals stayed open. The `--release` run was not made on this
build.

The flow from commit e84377d widens the crossing gaps, regroups clock loads
by band, drops the output trunk's non-default rule, gives every data input
the tester's early arrival in the merged constraints, puts a diode beside
every gate that a block input drives, and stops each antenna loop once a
pass inserts no diode. Its layout was started from the floorplan and has
not been finished, so release 1.8 stays the release. That layout, the build
of commit c554ec3 at 8 threads from the floorplan on (runs/route-8.rst), was
stopped in its ECO stage.

Release 1.7 is the routing of commit 27ac091, rebuilt from an empty build
folder at commit d641511 (its routing stage's report read release 1.6's
figures), with the ECO stage of commit 8f08477, each at 8 threads, and
`make signoff RECORD=1` and the views run on that build at 8f08477
(runs/eco-4.rst). The verdict was SIGNOFF FAIL, 24 items passed; slack
failed on its pending row alone, and clocks, electrical and goals stayed
open. Its GDS has no diode at the SRAM pins. The ECO stage of commit
d3eaccf on the same routing adds the removal of surplus hold delay cells
to the second round; it was not signed off.

Release 1.6 is the routing of commit 27ac091 (from an empty build folder)
with the ECO stage of commit d2453ff, each at 8 threads, and `make signoff
RECORD=1` and the views run on that build at commit d372548, which
changes only documents (runs/release-1.6.rst). The verdict was SIGNOFF
OPEN on slack, clocks, electrical and goals: hold missed by 0.055 ns at the
fast corner and port register skew on four clocks.

The ECO stage of commit 0ac0040, on the same routing, was a trial and is not
a release (runs/eco-3.rst): it passed port register skew on three of the
four clocks that release 1.6 missed, missed it on `hclk` by under a
picosecond, and failed setup.

Release 1.5 is the build of commit 9d4496d, made from an empty build folder
in one clone, with `make signoff RECORD=1` run on it at commit 0db651a,
which changes only documents, so every stage was kept (runs/release-1.5.rst).
The views were built on the same build. Nothing is signed off. The verdict
was SIGNOFF FAIL on slack and clocks, whose misses now stand in
`signoff/pending`. The `--release` run was not made on this build.

Release 1.4 is the build of commit d391665, signed off at commit d4986da
(runs/release-1.4.rst), with SIGNOFF OPEN on electrical alone.

Release 1.3 is commit 539fd44 (runs/release-1.3.rst), release 1.2 is
commit 5d56f79 (runs/release-1.2.rst), release 1.1 is commit
d7d2f7c (runs/release-1.1.rst), and release 1.0 is
commit a45a2a4 (runs/release-1.0.rst).
