# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. It has no hierarchy, so there is no timing across levels to close.

![Routed layout, release 1.3](runs/release-1.3.png)

This design is not signed off. Release 1.3 (commit 539fd44,
runs/release-1.3.rst) is the last release run and the database that the
hand-off views come from. `make signoff` on its build gave SIGNOFF OPEN with
25 items passed: slack (setup -0.159 ns), clocks (clock pin slew and the
capture clock's port register skew) and electrical are open. Hold and
removal pass in every mode and corner. DRC, LVS, antennas, IR drop,
crossings, equivalence and gate simulation pass, and so do the mux
pulse-width, reset, scan shift and floorplan checks. The clock report
fails. Every open item stands in `signoff/pending` with its figure, its
cause and what was tried.

RTL freeze: the RTL was frozen at commit b3bbcbd. The register port was
changed after the freeze, in commit 2d75da4, for timing (doc/plan.rst,
Register port), and the raster in commit 9647d44, for the output lane fault
below (doc/design_review.rst, LANE-1). Neither change alters the
architecture. The write engine was changed in commit 889c178 for timing: it
selects the camera's ring base one stage earlier, which adds 20 flops
(doc/plan.rst, Sizes and floorplan). Release 1.3 is the first routed run
with that change. At 52% utilization the frozen netlist gives a die of 3077.28 um x
1546.02 um (4,757,536 um2); the derivation is in runs/place-3.rst.

| Target | Specification | Release 1.3 (539fd44) | Release 1.2 (5d56f79) |
| --- | --- | --- | --- |
| setup, hd and sd, slow corner | WNS 0 | -0.159 ns, 12 endpoints, TNS -0.92 ns | -0.387 ns, 6 endpoints, TNS -1.17 ns |
| hrdata output setup, slow | 0 | passes (1.278 ns) | passes |
| hold, hd and sd | WNS 0 | passes (slow 0.109 ns, fast 0.060 ns) | slow passes, fast -0.128 ns (13 endpoints) |
| hold and removal, shift | WNS 0 | pass (hold 0.054 ns, removal 0.089 ns, fast) | hold -0.167 ns (fast, 15 endpoints); removal passes |
| slew, capacitance, fanout (hd, slow) | none over | 4, 8 and 0 pins | 5, 0 and 0 pins |
| clock pin slew, typical | 150 ps | 627 ps on 23 pins | 1002 ps on 36 pins |
| port register skew | 0.5 ns (1.2 ns in shift) | cap_hd_clk 0.503 ns; the others pass (test_clk 0.851 ns) | cap_hd_clk 0.529 ns; test_clk 2.798 ns; core_clk passes |
| clock insertion, routed (hd, slow) | 2.7 ns or less | greatest 3.58 ns (register) to 3.98 ns (capture) | 4.34 ns (core) to 4.67 ns (output) |
| clock skew, routed (hd, slow) | 0.6 ns or less | 0.50 ns (register) to 0.78 ns (capture); output and register pass | 0.71 ns (capture) to 1.34 ns (core) |
| antennas | none | none | none |
| DRC, LVS | clean | clean (DRC without the kit's extra rules) | clean (DRC without the kit's extra rules) |
| static IR drop | 2.5% per rail | 0.147% (VDD), 0.111% (VSS) | 0.177% |
| mux pulse width, both corners | 45% of the faster period (3.03 and 6.061 ns) | PASS, slow 3.257 and 6.624 ns, fast 3.327 and 6.694 ns | PASS, slow 3.257 and 6.625 ns, fast 3.317 and 6.684 ns |
| control outputs after reset | none unknown | PASS | PASS |
| scan shift | no bit lost | PASS | PASS |
| capture and output throughput | 288 Mpixel/s | 297 and 297 Mpixel/s (bench `test=workload`) | 297 and 297 |
| bench | every run passes in 40 s | 21 of 21 items | 21 of 21 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 |
| utilization | 52% | 51.4% (floorplan check) | 51% (runs/place-3.rst) |
| power | none set | 126.1 mW | 125.6 mW |

Release 1.0 (a45a2a4, runs/release-1.0.rst) had setup at -10.21 ns and
release 1.1 (d7d2f7c, runs/release-1.1.rst) at -0.373 ns. The runs table is
in runs/README.rst.

## Open items

- Every tree stays over the 2.7 ns insertion target (3.58 to 3.98 ns at its
  greatest in release 1.3), and the core and capture trees over the 0.6 ns
  skew target (0.76 and 0.78 ns). The core tree's latency balancer adds about
  1 ns of delay buffers against the clock gates' subtrees, and the other
  trees are padded to its mean, which keeps the shift hold repair off the
  crossings. Splitting the clock gates by eight and building without the
  insertion delay lowered the core tree's mean by 0.6 ns but left the gated
  flops 0.5 ns behind (runs/cts-1.rst).
- A capture tree net (`clknet_5_23__leaf_clk_cap_regs`) reaches from capture
  queue 0's channel to capture front end 1's lane registers under the north
  edge, across two macro rows, and gives 627 ps of clock pin slew on 23 pins
  at the typical corner. The capture clock's port register skew misses by
  3.5 ps (0.503 ns, capture front end 2).
- Setup misses by 0.159 ns on 12 endpoints, the worst from the write engine's
  camera select through the queue head word select into the AXI4 master's
  write data. The electrical misses are at staging banks 0 and 1: two read
  capture flops 180 um from their bank's pins (108 fF), and a hold buffer
  north of a row that drives a data pin on its south side (1.7 ns of slew).
- Asserting a domain reset cuts the selected clock's high phase at the
  glitch-free mux (doc/design_review.rst, MUX-1). No check covers it.
- Moving the register domain into the west corridor met placement timing
  but packed it into two clusters and left 145 overflow (runs/route-4.rst).
- While its raster waited for configuration after a short output reset
  (about 35 ns or less), the output lane took a queue entry in every cycle
  instead of every other one, which tripped the bench's "popped while empty"
  assertion. The raster now turns its phase while it waits (9647d44), and
  bench run `test=reset_vo` applies 24 pulses of 1.5 to 14.25 ns in active
  lines (`+vo_pulses=24`). Releases 1.2 and 1.3 have the fix.
- Two mutants of the default draw survive (1 and 92), and no bench run that
  passes on the design as it stands can catch them. The sign-off catches 29
  of 30 and 19 of 20 (release 1.3).
- Mutant 1 (the write engine's `job_cam` without its reset) is equivalent.
  Every use of `job_cam` is qualified by `job_active`, which is reset, and
  `job_cam` is loaded in the cycle that sets `job_active`. An unbounded
  comparison (abc pdr) of the write engine with and without that reset, from
  any power-up state with a reset in the first cycle and any inputs after
  it, proved every output equal in 30 minutes. The sign-off's own proof
  stops after a minute, so it still counts the mutant as a survivor.
- Mutant 0 (bit 0 of output queue 1's write address cleared in every cycle
  without a write) shows only when a `vo_rst_n` pulse splits one of the
  synthesizer's groups of four writes to queue 1 and leaves an odd number of
  them after the queue's write side leaves reset. Four of the 24 pulses of
  `test=reset_vo` do so, and the mutant then shows three lines of camera 1
  that no pair of pictures explains, so the sign-off counts it caught. The
  catch rests on those four pulses, and a timing change elsewhere can move
  it.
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
and the floorplan check with its rejected bad case. The verdicts are SIGNOFF
PARTIAL or OPEN while the items in `signoff/pending` are open.

## Sign-off

    make signoff

This rebuilds the design to GDS, then runs the whole sign-off and, beside it,
the project's own checks on the final netlist (clock skew and insertion per
tree, the floorplan check, the four-state reset check, the mux pulse-width
check with the SPEF and the scan shift check, each with its rejected bad
case). From an empty `build/` it takes about three and a quarter hours on 15
cores: 2 hours 45 minutes to the GDS (89 minutes of it in the routing stage
and 43 in the ECO stage) and 26 minutes of sign-off in release 1.1, with the
own checks taking 32 minutes beside it. In release 1.2 the stages from the
floorplan on took 2 hours 28 minutes (81 in routing, 44 in the ECO stage)
and the sign-off 20 minutes. In release 1.3 the last routing stage took
86 minutes, the ECO stage 45 and the sign-off 21. The stages are `make synth
floorplan pdn place cts route eco finish gds`, each kept in `build/` and
rerun only when its inputs change. The ECO stage (`flow/guntur_frc/eco.tcl`)
repairs slew, capacitance, fanout, setup and hold on the routed database's
own extraction, routes the changed nets again, and is what the finish stage
reads (runs/eco-1.rst). `make signoff RECORD=1` also writes the sign-off's
figures to `runs/signoff.csv`. `make congestion-map` draws the
global route's use of each gcell.

The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules =
false`), as a release of over 10,000 cells does. They took most of the 2.9
hours of DRC in the first routed run, where they passed.

The project's own checks stand for what the sign-off command does not
measure: scan shift through every chain, no unknown control output after
reset, the glitch-free muxes' narrowest pulse, and skew and insertion delay
per tree in every mode and corner.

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

The views were built and checked on the release 1.3 build (539fd44): all
eight checks pass, and each check rejects its broken view.

## Releases

Release 1.3 is commit 539fd44. Its build was made in one clone whose build
folder held only the previous release's synthesis, which was rebuilt; the
routing stage failed twice on the way and was fixed by commits that the
release carries, and every stage's inputs are those of 539fd44, at which
`make signoff RECORD=1` ran, with the views built on the same build
(runs/release-1.3.rst). Nothing is signed off. The verdict is SIGNOFF OPEN.
The `--release` run was not made on this build, and the build was not
repeated from an empty folder. Commit 340c31e moves two repeated pieces of
the clock tree, routing and ECO scripts into shared procedures without
changing a step, so a build of a later commit reruns the stages from the
clock tree on; no such build has been run.

Release 1.2 is commit 5d56f79 (runs/release-1.2.rst), release 1.1 is commit
d7d2f7c (runs/release-1.1.rst), and release 1.0 is
commit a45a2a4 (runs/release-1.0.rst).
