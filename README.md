# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. It has no hierarchy, so there is no timing across levels to close.

![Routed layout, first routed run](runs/route-1.png)

This design is not signed off. It has been taken to GDS once and through the
whole sign-off once (runs/route-1.rst). The misses of that run stand in
`signoff/pending` with their figures, and the fixes that followed are being
taken through a second routed run.

RTL freeze: the RTL is frozen at commit b3bbcbd. At 52% utilization the
frozen netlist gives a die of 3077.28 um x 1546.02 um (4,757,536 um2); the
derivation is in runs/place-3.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, placed, before repair | WNS no worse than -0.35 ns | -0.083 ns, TNS -0.552 ns | runs/place-3.rst, 69ad763 |
| setup, routed, hd, slow corner | WNS 0 | -8.86 ns (1,275 endpoints) | runs/route-1.rst, 3d0930b |
| hold, routed, hd, fast corner | WNS 0 | -0.78 ns (350 endpoints) | runs/route-1.rst, 3d0930b |
| capture throughput | 288 Mpixel/s | 297.0 Mpixel/s | bench run `test=workload`, b3bbcbd |
| output throughput | 288 Mpixel/s | 297.0 Mpixel/s | bench run `test=workload`, b3bbcbd |
| bench | every run passes in 40 s | 12 of 12 pass; 40.6 s of CPU on a loaded machine, which the sign-off notes | `signoff run --only bench`, 6240b3a |
| coverage | 90% of lines and branches | 97.8% of lines, 96.2% of branches | `signoff run --only coverage`, 6240b3a |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 17 of 20 | `signoff run --only mutants`, 6240b3a |
| cells at synthesis | about 31,000 | 53,742 at W = 8 | runs/place-3.rst, 69ad763 |
| utilization | 52% | 51% | runs/place-3.rst, 69ad763 |
| region density | 65% or less | 51.2% at most (staging channel) | runs/place-3.rst, 69ad763 |
| clock insertion | 2.7 ns or less | 3.1 to 5.1 ns (hd, slow, routed) | runs/route-1.rst, clock report |
| clock skew | 0.6 ns or less | 0.46 to 1.98 ns (hd, slow, routed) | runs/route-1.rst, clock report |
| static IR drop | 2.5% per rail | 0.37% (VDD), 0.12% (VSS), at 123.83 mW | runs/route-1.rst |
| DRC | clean | clean (SRAM insides and density not checked) | runs/route-1.rst |
| LVS | clean | clean | runs/route-1.rst |
| antennas | none | 34 nets | runs/route-1.rst |
| mux pulse width | 45% of the faster period | 3.054 ns against 3.03 ns (output), 6.664 ns against 6.061 ns (capture), slow corner | `make check-mux-switch`, routed netlist with SPEF, runs/route-1.rst |
| scan shift | no bit lost in any chain | 8 chains of 2,252 or 2,253 flops, none lost | `make check-scan-shift`, runs/route-1.rst |
| control outputs after reset | none unknown | none unknown | `make check-reset-x`, runs/route-1.rst |

## Open items

- The core clock tree, 15,335 sinks on a 3 mm die fed from the west edge,
  has a mean insertion delay of about 4.1 ns against the limit of 2.7 ns, in
  three tree trials and two full runs. The other trees come to 2.5 to 3.0 ns
  once the clock muxes are held at their pins. The difference between the
  trees makes every crossing a hold path in `shift`, which costs thousands of
  hold buffers and still misses by up to 2 ns in the first routed run.
- The first routed run's setup, slew and capacitance misses came from nets
  routed round the macro rows. The rows now have an 80 um channel, and the
  flow repairs on the global routes; the second routed run that carries these
  fixes has not finished.
- The crossing entries and the allowed constant outputs and unread inputs
  have not yet been checked on a netlist.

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

This rebuilds the design to GDS, runs the project's own checks on the final
netlist (clock skew and insertion per tree, the floorplan check, the
four-state reset check, the mux pulse-width check with the SPEF and the scan
shift check, each with its rejected bad case), then the whole sign-off. It
takes several hours. The stages are `make synth floorplan pdn place cts route
finish gds`, each kept in `build/` and rerun only when its inputs change.

The project's own checks stand for what the sign-off command does not
measure: scan shift through every chain, no unknown control output after
reset, the glitch-free muxes' narrowest pulse, and skew and insertion delay
per tree in every mode and corner.
