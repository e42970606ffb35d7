#!/usr/bin/env python3
"""Guntur-FRC core reset paths into the AXI4 protocol flops"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FLOP_TYPES = {"$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "$ff"}
DATA_PORTS = ("D", "EN", "SRST")
SYNCHRONIZERS = ("rtl/sync_bit.sv", "rtl/reset_sync.sv")


def say(text):
    print(f"reset_path: {text}", flush=True)


def cannot_run(text):
    say(text)
    say("FAIL, the check could not run")
    sys.exit(2)


def kit_path(*parts):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(pdk_root, "ihp-sg13g2", "libs.ref", *parts)


def elaborate(files, out):
    """Flatten the RTL to generic cells and return Yosys's JSON netlist."""
    libraries = [kit_path("sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    design = json.loads(Path("design.json").read_text())
    for macro in design["macros"]:
        libraries.append(kit_path("sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib"))
    for library in libraries:
        if not library.is_file():
            cannot_run(f"missing library {library}")

    netlist = out / "flat.json"
    script = out / "flat.ys"
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += [
        "read_slang --top guntur_frc " + " ".join(str(path) for path in files),
        "hierarchy -check -top guntur_frc",
        "chformal -remove",
        "proc",
    ]
    lines += [
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")

    log = out / "yosys.log"
    env = dict(os.environ, TMPDIR="/tmp")
    with log.open("w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                env=env).returncode
    if status != 0 or not netlist.is_file():
        say(f"yosys ended with status {status}, last lines of {log}:")
        for line in log.read_text().splitlines()[-15:]:
            print(f"  {line}")
        cannot_run("no netlist")
    try:
        return json.loads(netlist.read_text())
    except json.JSONDecodeError as error:
        cannot_run(f"unreadable netlist {netlist}: {error}")


def net_name(names, bit):
    return names.get(bit, f"net {bit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FILE", "WITH"),
                        help="read WITH in place of the design file FILE")
    parser.add_argument("--out", default="build/checks/reset_path")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("yosys") is None:
        cannot_run("yosys is not installed")

    # Pick the design sources
    files = [Path(name) for name in json.loads(Path("design.json").read_text())["files"]]
    for original, replacement in args.replace:
        if Path(original) not in files:
            cannot_run(f"{original} is not a design file")
        if not Path(replacement).is_file():
            cannot_run(f"missing {replacement}")
        files[files.index(Path(original))] = Path(replacement)
        say(f"reading {replacement} in place of {original}")

    # Elaborate and flatten
    start = time.time()
    say(f"elaborating {len(files)} files")
    netlist = elaborate(files, out)
    module = netlist["modules"].get("guntur_frc")
    if module is None:
        cannot_run("no guntur_frc in the netlist")
    say(f"flat netlist of {len(module['cells'])} cells in {time.time() - start:.0f} s")

    # Name every bit, preferring short public names
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    # Find the resets by their nets
    def bits_of(name):
        net = module["netnames"].get(name)
        if net is None:
            cannot_run(f"no net {name}")
        return set(bit for bit in net["bits"] if isinstance(bit, int))

    protocol_reset = bits_of("rst_axi_n")
    core_reset = bits_of("core_rst_n") | bits_of("rst_core_n")

    # Index drivers and flops
    driver = {}
    flops = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = cell_name
        if cell["type"] in FLOP_TYPES:
            flops[cell_name] = cell

    def reset_bits(cell):
        connections = cell["connections"]
        bits = connections.get("ARST", []) + connections.get("CLR", []) + connections.get("ALOAD", [])
        return set(bit for bit in bits if isinstance(bit, int))

    protocol_flops = [name for name, cell in flops.items() if reset_bits(cell) & protocol_reset]
    core_flops = set(name for name, cell in flops.items() if reset_bits(cell) & core_reset)
    say(f"{len(flops)} flop cells, {len(protocol_flops)} on the protocol reset, {len(core_flops)} on the core reset")
    if not protocol_flops:
        cannot_run("no flop on the protocol reset rst_axi_n")

    # Walk the combinational fan-in of each protocol flop's data and enable pins
    findings = {}
    allowed = 0
    for flop_name in sorted(protocol_flops):
        flop = flops[flop_name]
        source = flop.get("attributes", {}).get("src", "")
        synchronizer = source.split(":")[0] in SYNCHRONIZERS
        start_bits = []
        for port in DATA_PORTS:
            start_bits += [bit for bit in flop["connections"].get(port, []) if isinstance(bit, int)]
        parent = {bit: None for bit in start_bits}
        queue = list(start_bits)
        while queue:
            bit = queue.pop()
            origin = None
            if bit in core_reset:
                origin = f"core reset {net_name(names, bit)}"
            elif driver.get(bit) in core_flops:
                origin = f"core reset flop {net_name(names, bit)}"
            if origin is not None:
                if synchronizer:
                    allowed += 1
                    continue
                path = [net_name(names, bit)]
                step = parent[bit]
                while step is not None:
                    path.append(net_name(names, step))
                    step = parent[step]
                findings.setdefault((flop_name, origin), " -> ".join(path))
                continue
            cell_name = driver.get(bit)
            if cell_name is None or cell_name in flops:
                continue
            cell = module["cells"][cell_name]
            directions = cell.get("port_directions", {})
            if cell["type"].startswith("$") is False:
                continue
            for port, bits in cell["connections"].items():
                if directions.get(port) != "input":
                    continue
                for source in bits:
                    if isinstance(source, int) and source not in parent:
                        parent[source] = bit
                        queue.append(source)

    say(f"{allowed} synchronizer inputs sample the core reset or its synchronizer, as intended")

    # Report one path per protocol register and origin register, bits folded
    if findings:
        reported = {}
        for (flop_name, origin), path in sorted(findings.items()):
            flop = flops[flop_name]
            target = net_name(names, next(bit for bit in flop["connections"]["Q"] if isinstance(bit, int)))
            key = (target.split("[")[0], origin.split("[")[0])
            reported.setdefault(key, path)
        for (target, origin), path in sorted(reported.items()):
            say(f"{target} is reached from {origin}: {path}")
        origins = sorted(set(origin for _, origin in reported))
        say(f"FAIL, {len(findings)} paths from the core reset into protocol flops, starting at: {', '.join(origins)}")
        sys.exit(1)
    say(f"PASS, no protocol flop has a combinational path from the core reset ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
