# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. It has no hierarchy, so there is no timing across levels to close.

![Routed layout, second routed run](runs/route-2.png)

This design is not signed off. It has been taken to GDS and through the whole
sign-off three times (runs/route-1.rst, runs/route-2.rst, runs/route-3.rst).
The second routed run is the reference layout, and the committed flow
rebuilds it. It ends in SIGNOFF OPEN: DRC, LVS, IR drop, antennas, equivalence, crossings and the gate
simulations pass, while slack, clock skew and the electrical limits miss.
Each miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit b3bbcbd. At 52% utilization the
frozen netlist gives a die of 3077.28 um x 1546.02 um (4,757,536 um2); the
derivation is in runs/place-3.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, placed, before repair | WNS no worse than -0.35 ns | -0.083 ns, TNS -0.552 ns | runs/place-3.rst, 69ad763 |
| setup, routed, hd and sd, slow corner | WNS 0 | -2.68 ns, TNS -290.5 ns (489 endpoints) | runs/route-2.rst, 61debc1 |
| hold, routed, hd and sd, fast corner | WNS 0 | -0.083 ns (34 endpoints) | runs/route-2.rst, 61debc1 |
| hold, routed, shift | WNS 0 | -0.43 ns slow, -0.32 ns fast (38 endpoints) | runs/route-2.rst, 61debc1 |
| capture throughput | 288 Mpixel/s | 297.0 Mpixel/s | bench run `test=workload`, b3bbcbd |
| output throughput | 288 Mpixel/s | 297.0 Mpixel/s | bench run `test=workload`, b3bbcbd |
| bench | every run passes in 40 s | 12 of 12 pass; 40.6 s of CPU on a loaded machine, which the sign-off notes | `signoff run --only bench`, 6240b3a |
| coverage | 90% of lines and branches | 97.8% of lines, 96.2% of branches | `signoff run --only coverage`, 6240b3a |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 | `signoff run --only mutants`, 6240b3a |
| cells at synthesis | about 31,000 | 53,742 at W = 8 | runs/place-3.rst, 69ad763 |
| utilization | 52% | 51% | runs/place-3.rst, 69ad763 |
| region density | 65% or less | 51.2% at most (staging channel) | runs/place-3.rst, 69ad763 |
| clock insertion | 2.7 ns or less | means 2.59 ns (register) to 3.27 ns (core), greatest 4.08 ns (hd, slow, routed) | runs/route-2.rst, clock report |
| clock skew | 0.6 ns or less | 0.45 ns (output) to 1.32 ns (core) (hd, slow, routed) | runs/route-2.rst, clock report |
| static IR drop | 2.5% per rail | 0.10% (VDD), 0.10% (VSS), at 127.6 mW | runs/route-2.rst |
| DRC | clean | clean, without the kit's extra rules (clean with them in runs/route-1.rst); SRAM insides and density not checked | runs/route-2.rst |
| LVS | clean | clean | runs/route-2.rst |
| antennas | none | none | runs/route-2.rst |
| mux pulse width | 45% of the faster period | 3.257 ns against 3.03 ns (output), 6.624 ns against 6.061 ns (capture), slow corner | `make check-mux-switch`, routed netlist with SPEF, runs/route-2.rst |
| scan shift | no bit lost in any chain | 8 chains of 2,277 or 2,278 flops, none lost | `make check-scan-shift`, runs/route-2.rst |
| control outputs after reset | none unknown | control outputs known; `scan_out[2]` unknown (SRAM data at the end of chain 2) | `make check-reset-x`, runs/route-2.rst |

## Open items

- The core clock tree, 15,335 sinks on a 3 mm die fed from the west edge,
  has a mean insertion delay of 3.27 ns and a skew of 1.32 ns at the routed
  database, against 2.7 ns and 0.6 ns. In `shift` the trees' differences
  leave hold misses of up to 0.43 ns on crossings. A buffer beside each
  root mux took the core tree's mean to 2.87 ns at global routing in a tree
  trial.
- The flow's layer capacitance came from the platform, which puts Metal5 at
  less than half of what the sign-off extracts, so long Metal5 nets passed
  the flow's repair and miss the slew and capacitance limits (305 and 115
  pins) and setup (-2.68 ns). A fit of the sign-off's extraction over the
  second routed run's nets gives Metal5 0.192 fF/um against the platform's
  0.086 (runs/route-2.rst). A third routed run with those values, root
  buffers and port buffers cut the slew and capacitance misses to 178 and
  70 pins but spread the clock trees further (core skew 1.81 ns) and grew
  the fast-corner hold misses to 175, so the flow stays at the second run's
  scripts (runs/route-3.rst).
- The four-state reset check finds `scan_out[2]` unknown after reset. Its
  chain ends on a staging read-data flop, which takes the SRAM's unwritten
  contents once the core reset ends.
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
floorplan pdn place cts route finish gds`, each kept in `build/` and rerun
only when its inputs change. `make signoff RECORD=1` also writes the
sign-off's figures to `runs/signoff.csv`. `make congestion-map` draws the
global route's use of each gcell.

The sign-off leaves out the kit's extra DRC rules (`decks.extra_rules =
false`), as a release of over 10,000 cells does. They took most of the 2.9
hours of DRC in the first routed run, where they passed.

The project's own checks stand for what the sign-off command does not
measure: scan shift through every chain, no unknown control output after
reset, the glitch-free muxes' narrowest pulse, and skew and insertion delay
per tree in every mode and corner.
