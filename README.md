# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. It has no hierarchy, so there is no timing across levels to close.

![Routed layout, route-7 run](runs/route-7.png)

This design is not signed off. The best routed database is the route-7 run
(commit b7810ec, runs/route-7.rst): the register port with one wait state,
routed by the flow and checked by `make signoff`. Its sign-off is open on
2 setup endpoints (-0.412 ns), hold at both corners (-0.135 ns at worst),
slew, capacitance and fanout, and clock pin slew at the typical corner (555 ps on 12 pins). The flow's new ECO stage
repaired most of the electrical misses on the same database, but its result
failed LVS with 23 opens in the output clock tree, so the finish stage does
not read it yet. Release 1.0 (a45a2a4, runs/release-1.0.rst) is the last run
recorded as a release. Every miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL was frozen at commit b3bbcbd. The register port was changed
after the freeze, in commit 2d75da4, for timing (doc/plan.rst, Register port),
and the raster in commit 9647d44, for the output lane fault below
(doc/design_review.rst, LANE-1). Neither change alters the architecture.
At 52% utilization the frozen netlist gives a die of 3077.28 um x 1546.02 um
(4,757,536 um2); the derivation is in runs/place-3.rst.

| Target | Specification | Route-7, routed (b7810ec) | Route-7 after the ECO stage (e6b283c, LVS fails) | Release 1.0 (a45a2a4) |
| --- | --- | --- | --- | --- |
| setup, hd and sd, slow corner | WNS 0 | -0.412 ns, 2 endpoints, TNS -0.73 ns | -0.113 ns, 6 endpoints | -10.21 ns (hd), -9.36 ns (sd) |
| hrdata output setup, slow | 0 | passes | passes | -7.34 ns |
| hold, hd and sd | WNS 0 | slow -0.135 ns (11 endpoints), fast -0.089 ns (4) | slow -0.073 ns (1), fast passes | fast -0.376 ns (15) |
| hold, shift | WNS 0 | -0.135 ns (slow); output hold -0.045 ns on 24 hrdata outputs (fast) | -0.168 ns (fast); output hold -0.177 ns (slow) | see runs/release-1.0.rst |
| slew, capacitance, fanout (hd, slow) | none over | 155, 43 and 4 pins | 4, 7 and 0 pins | 248, 84 and 4 pins |
| clock pin slew, typical | 150 ps | 555 ps on 12 pins | 472 ps on 11 pins | 721 ps on 10 pins (route-2) |
| parasitics | every loaded net extracted | passes | 23 output tree nets partial | passes |
| capture throughput | 288 Mpixel/s | 297 Mpixel/s (bench `test=workload`) | | 297 |
| output throughput | 288 Mpixel/s | 297 Mpixel/s (bench `test=workload`) | | 297 |
| bench | every run passes in 40 s | 21 of 21 items pass | | 21 of 21 |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 (survivors 0, 1 and 92) | 28 of 30 and 19 of 20 | 28 and 19 (2a96a67) |
| utilization | 52% | 51% (runs/place-3.rst) | | 51% |
| clock insertion, routed (hd, slow) | 2.7 ns or less | greatest 3.08 ns (output) to 3.83 ns (core) (`make clock-report`) | greatest 2.82 ns (output) to 3.84 ns (core) | greatest 3.11 to 4.52 ns |
| clock skew, routed (hd, slow) | 0.6 ns or less | 0.63 ns (output) to 0.98 ns (core) | 0.65 ns (output) to 0.98 ns (core) | 0.77 to 1.60 ns |
| static IR drop | 2.5% per rail | 0.16% (VDD), 0.12% (VSS) | passes | not finished |
| DRC, LVS, antennas | clean | DRC (without the kit's extra rules), LVS and antennas clean | LVS 23 opens, antennas clean | not finished |
| mux pulse width, both corners | 45% of the faster period (3.03 and 6.061 ns) | output mux 0.323 ns at slow, FAIL; capture 6.625 ns and fast corner pass | output mux 0.323 ns at slow, FAIL | PASS, slow 3.257 and 6.624 ns |
| scan shift | no bit lost | none lost, PASS | PASS | see runs/release-1.0.rst |
| control outputs after reset | none unknown | `scan_out[7]` unknown until 11.6 ns after the last reset ends, FAIL | `scan_out` unknown after reset, FAIL | PASS |

## Open items

- Nets whose pins lie on both sides of a macro row detour to the row's
  channel, so every repair planned on Steiner trees underestimates them by up
  to nine times (runs/route-6.rst). The ECO stage repairs on the extraction,
  but its one round plans the new buffers on Steiner trees again, and a
  second round stops with EST-0104. The routing stage should repeat its load
  repair after its last global route.
- The ECO stage routes the design globally from scratch before its detailed
  route, because incremental global routing from the saved guides stopped
  with GRT-0703. After it, 23 output tree nets under the double-width rule
  are open (LVS) and partly extracted, so `make finish` reads the routed
  database and not the ECO stage's.
- In route-7 the output mux gives a 0.323 ns runt at each switch from HD to
  SD at the slow corner, because the tree builder delayed the mux's own
  select flops by 2.9 ns, and `scan_out[7]` stays unknown after reset,
  because chain 7 ends on a flop without reset (runs/route-7.rst). The flow
  fixes both from d7d2f7c on, which no routed run has confirmed yet.
- The core clock tree (15,335 sinks fed from the west edge) stays over the
  2.7 ns insertion target: the trunk takes about 0.9 ns and the clock gates'
  branches put a chain of delay buffers ahead of the registers
  (runs/route-4.rst).
- Moving the register domain into the west corridor met placement timing
  but packed it into two clusters and left 145 overflow (runs/route-4.rst).
- While its raster waited for configuration after a short output reset
  (about 35 ns or less), the output lane took a queue entry in every cycle
  instead of every other one, which tripped the bench's "popped while empty"
  assertion. The raster now turns its phase while it waits (9647d44), and
  bench run `test=reset_vo` applies 24 pulses of 1.5 to 14.25 ns in active
  lines (`+vo_pulses=24`). No routed run has the fix yet.
- Two mutants of the default draw survive (1 and 92), and no bench run that
  passes on the design as it stands can catch them. With the fix above, the
  sign-off catches 29 of 30 and 19 of 20.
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
  that no pair of pictures explains, so the sign-off counts it caught.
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
case). From an empty `build/` it takes about two hours on 15 cores: 80
minutes to the GDS and 20 minutes of sign-off in the second routed run, with
the own checks taking 35 minutes beside it. The stages are `make synth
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

The views were built and checked on the route-7 database (b7810ec): all eight
checks pass, and each check rejects its broken view. They were not built on
the release 1.0 database, because `flow/views.mk` landed after that commit.

## Release 1.0

Release 1.0 is commit a45a2a4. `make signoff RECORD=1` was run from a clean
checkout of it with an empty build folder, and `signoff run
signoff/guntur_frc.toml --release` on the same build (runs/release-1.0.rst).
Nothing is signed off. What passes and what stands open is in the record,
and every open item stands in `signoff/pending`.
