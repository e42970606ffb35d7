# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. It has no hierarchy, so there is no flat timing across levels to run.

![Placed design, cell density](runs/place-2.png)

This design is not signed off. It has been placed but not routed, and the
bench, the clock trees and the sign-off modes still have open items, listed in
`signoff/pending` and below.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock, slow corner, placed | 144 MHz, WNS no worse than -0.35 ns | WNS -1.127 ns, TNS -350.05 ns (before repair) | runs/place-2.rst, a4377d6 |
| output clock `vo_hd_clk`, placed | 148.5 MHz | WNS +0.326 ns | runs/place-2.rst, a4377d6 |
| capture throughput | 288 Mpixel/s | 297.0 Mpixel/s | bench run `test=workload`, 3f91089 |
| output throughput | 288 Mpixel/s | 297.0 Mpixel/s | bench run `test=workload`, 3f91089 |
| cells at synthesis | about 31,000 | 52,282 at W = 8 | runs/w-trial.rst, 9530b31 |
| utilization | 52% | 51% | runs/place-2.rst, a4377d6 |
| region density | 65% or less | 54.8% at most (staging channel) | runs/place-2.rst, a4377d6 |
| clock insertion | 2.7 ns or less | 3.8 to 4.0 ns (trial, placement parasitics) | clock tree trial on 880cdf8, not recorded in runs/ |
| clock skew | 0.6 ns or less | 0.49 to 0.70 ns (same trial) | as above |
| mux pulse width | 45% of the faster period | 3.26 ns against 3.03 ns (output), 6.62 ns against 6.06 ns (capture) | `make check-mux-switch`, synthesized netlist |
| static IR drop | 2.5% per rail | not measured | |
| DRC, LVS | clean | not run | |

## Status

Written: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the reference model (`model/`), every RTL unit
(`rtl/`), the self-checking testbench (`tb/`), the constraints for `hd`, `sd`,
`shift` and the merged place-and-route SDC (`constraints/`), the flow from
synthesis to GDS (`flow/`), the project's own checks (`scripts/`, `tests/`)
and the run records (`runs/`).

Run so far: synthesis, floorplan, power grid and placement of the whole
design, a clock tree trial, the bench on the RTL (9 of 12 runs
pass), the four-state reset check and the mux pulse-width check. Not run yet:
detailed routing, GDS, the full sign-off, the scan shift check on a stitched
final netlist, mutants and coverage.

Open items that are known:

- The bench runs took 150 s together in `signoff run --only lock,design,bench`
  at commit 7e52cc1, over the 40 s that the sign-off allows, and the bench's
  AXI read-rate figure reads 0, which is a fault of its measurement window.
- Three bench runs fail: `test=reset_core` could not hold a write and a read
  burst in flight across the reset, and `test=reset_reg` and
  `test=mode_switch` see output lines that no pair of complete pictures
  explains after `hresetn` or after a switch between HD and SD. The causes
  have not been traced.
- Placed core timing misses the -0.35 ns target by 0.78 ns. The worst path
  runs from the capture queue head through the write engine's `cq_ready`
  back into the queue's level (runs/place-2.rst).
- The clock trees miss the 2.7 ns insertion limit by about 1.2 ns, and the
  capture and output trees miss the 0.6 ns skew limit, in the trial. The trees
  have not yet been built as the plan describes (a Metal5 trunk with
  fanout-limited branches).
- The cell count is 52,282 against the planned 31,000, so the die is
  3.04 x 1.53 mm instead of about 2.6 x 1.3 mm.

## Tools

You need the `signoff` command (version 1.6d was used), which is the project's
sign-off, and the installed OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Test

    make test

This runs `signoff run signoff/guntur_frc.toml --only lock,design,bench`, the
flow through placement (`make ci-place`, which fails on an unconstrained
endpoint, an SDC query that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan check with its rejected bad case. The verdicts are SIGNOFF PARTIAL
or OPEN while the items in `signoff/pending` are open.

Other targets: `make place`, `make cts`, `make route`, `make gds`,
`make clock-report`, `make check-reset-x`, `make check-mux-switch`,
`make check-scan-shift`, each with a `-bad` target that must reject its bad
input.
