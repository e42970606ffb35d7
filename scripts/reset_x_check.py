#!/usr/bin/env python3
"""Guntur-FRC four-state reset check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(text):
    print(f"reset_x: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL, the check could not run")
    sys.exit(2)


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    return Path(pdk_root, "ihp-sg13g2", "libs.ref", *parts)


def write_qdelay_models(cells, path):
    """Copy the kit's cell models with a clock-to-Q delay of 100 ps on every
    flop and latch. The kit's path delays are all zero, so flops behind clock
    muxes, gates and buffers would otherwise sample data that flops nearer the
    root have already changed in the same time step."""
    text = (cells / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"(=> \(Q(?:_N)? *:[^)]*\)\) = )\(0\.0,0\.0\)", r"\1(0.1,0.1)", text)
    path.write_text(text)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/guntur_frc/synth/synth.v")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead of a netlist")
    parser.add_argument("--plusargs", help="file of extra plusargs for the run")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--watch-ns", type=float, default=4000.0)
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = kit_path("sg13g2_stdcell", "verilog")
    srams = kit_path("sg13g2_sram", "verilog")
    design = json.loads(Path("design.json").read_text())

    # Pick the design sources
    if args.rtl:
        sources = [Path(name) for name in design["files"]]
        say(f"simulating the RTL, {len(sources)} files")
    else:
        sources = [Path(args.netlist)]
        say(f"simulating the netlist {args.netlist}")
    for source in sources:
        if not source.is_file():
            fail(f"{source} is missing")

    # Copy the cell models with a clock-to-Q delay
    models = out / "sg13g2_stdcell_qdelay.v"
    count = write_qdelay_models(cells, models)
    if count == 0:
        fail("no clock-to-Q path found in the kit's cell models")
    say(f"{count} clock-to-Q paths set to 100 ps in {models}")

    # Add the kit SRAM models and their behavioral cores
    sram_models = [srams / f"{name}.v" for name in design["macros"]]
    sram_models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                    srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

    # Build the testbench
    image = out / "reset_x.vvp"
    command = ["iverilog", "-g2012", "-gspecify", "-o", str(image), "-s", "reset_x_tb",
               "tests/reset_x/reset_x_tb.sv", *map(str, sources), *map(str, sram_models),
               str(models), str(cells / "sg13g2_udp.v")]
    say("building with Icarus")
    start = time.monotonic()
    with open(out / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        subprocess.run(["tail", "-n", "20", str(out / "build.log")])
        fail("the build failed, log in " + str(out / "build.log"))
    say(f"built in {time.monotonic() - start:.0f} s")

    # Run, echoing the testbench's own lines
    plusargs = [f"+watch_ns={args.watch_ns}"]
    if args.plusargs:
        plusargs += Path(args.plusargs).read_text().split()
    say("running " + " ".join(plusargs))
    start = time.monotonic()
    verdict = None
    with open(out / "run.log", "w") as log:
        run = subprocess.Popen(["vvp", "-n", str(image), *plusargs], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("reset_x:"):
                print(line, end="", flush=True)
                if line.startswith("reset_x: PASS"):
                    verdict = True
                elif line.startswith("reset_x: FAIL"):
                    verdict = False
        run.wait()
    say(f"ran in {time.monotonic() - start:.0f} s, log in {out / 'run.log'}")

    if verdict is None:
        fail("the testbench gave no verdict")
    if not verdict:
        sys.exit(1)


if __name__ == "__main__":
    main()
