# Guntur-FRC

Guntur-FRC is a four-channel motion-adaptive frame synchronizer. It takes four
cameras that run at 25 or 30 pictures per second on their own timing, writes
each into a three-picture ring in DRAM over a 128-bit AXI4 master, and sends
all four out on one raster, two cameras to each 16-bit output lane. Each output
picture is woven or blended, segment by segment, from the two camera pictures
that straddle its time. The block is one flat level, `guntur_frc`, for IHP
SG13G2 at 144 MHz at the slow corner, signed off in the modes `hd`, `sd` and
`shift`. There is no hierarchy to time.

This design is not signed off. It has not been synthesized or laid out yet,
so there is no layout picture.

| Target | Specification | Measured |
| --- | --- | --- |
| core clock, slow corner | 144 MHz | not measured (no netlist yet) |
| capture and output throughput | 288 Mpixel/s each | not measured (no testbench yet) |
| cells | about 31,000 | not measured |
| utilization | 52% | not measured |
| static IR drop | 2.5% per rail | not measured |

## Status

Written: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the top level and shared constants
(`rtl/guntur_frc.sv`, `rtl/guntur_pkg.sv`), the pin-order file
(`flow/guntur_frc.pins`), the constraints for `hd`, `sd`, `shift` and the
merged place-and-route SDC (`constraints/`), and the synthesis script
(`flow/guntur_frc/synth.tcl`). Modules under `rtl/` other than the top may be
partial. The open items stand in `signoff/pending`.

Not written yet: most unit RTL, the testbench, the reference model, the flow
from floorplan on, the floorplan check, and `runs/`.

## Tools

You need the `signoff` command (version 1.6d was used), which is the project's
sign-off, and the installed OpenROAD, Yosys with `read_slang`, Verilator and
KLayout with the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make test

This runs `signoff run signoff/guntur_frc.toml --only lock,design,bench`. Its
verdict is SIGNOFF PARTIAL while the items in `signoff/pending` are open.
