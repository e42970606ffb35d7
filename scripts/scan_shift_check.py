#!/usr/bin/env python3
"""Guntur-FRC scan shift check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_x_check import write_qdelay_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HELD_HIGH = ["core_rst_n", "cap_rst_n", "vo_rst_n", "hresetn", "rst_n"]
PATTERN_BITS = 64


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL, the check could not run")
    sys.exit(2)


def output_pins(liberty):
    """Output pins of every cell in a Liberty file."""
    outputs = {}
    cell = None
    pin = None
    for line in liberty.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


class Netlist:
    """Flat gate-level netlist: ports, cell instances and assign aliases."""

    def __init__(self, path, outputs):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise ValueError(f"expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.outputs = outputs
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parent = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = net_name(name)
                    self.widths[name] = (msb, lsb)
                    for bit in bits(name, msb, lsb):
                        self.ports[bit] = direction
                continue
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if alias:
                self.join(net_name(alias.group(1)), net_name(alias.group(2)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("wire", "reg", "module"):
                master, name, connections = instance.groups()
                pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s)|[^()]*?)\s*\)", connections)}
                self.instances[net_name(name)] = (master, pins)

        # Map each net to its driver
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.find(port)] = ("port", port, None)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net and pin in outputs.get(master, ()):
                    self.drivers[self.find(net)] = (master, name, pin)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right


def trace_chain(netlist, chain):
    """Walk back from scan_out[chain] to scan_in[chain]. Returns the flops in
    shift order, the lockup latch count, the inversion and any break."""
    target = netlist.find(f"scan_in[{chain}]")
    net = netlist.find(f"scan_out[{chain}]")
    flops = []
    lockups = 0
    invert = 0
    visited = set()
    while net != target:
        if net in visited:
            return flops, lockups, invert, f"a loop at net {net}"
        visited.add(net)
        master, name, pin = netlist.drivers.get(net, (None, None, None))
        if master is None:
            return flops, lockups, invert, f"net {net} has no driver"
        if master == "port":
            return flops, lockups, invert, f"net {net} comes from port {name}"
        pins = netlist.instances[name][1]
        if master.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
            flops.append(name)
            invert ^= pin == "Q_N"
            net = pins.get("SCD")
        elif re.match(r"sg13g2_(buf|dlygate|clkbuf)", master):
            net = pins.get("A")
        elif re.match(r"sg13g2_(inv|clkinv)", master):
            invert ^= 1
            net = pins.get("A")
        elif re.match(r"sg13g2_dl", master):
            lockups += 1
            net = pins.get("D")
        else:
            return flops, lockups, invert, f"net {net} is driven by {master} {name}"
        if not net:
            return flops, lockups, invert, f"{master} {name} has an open scan input"
        net = netlist.find(net)
    flops.reverse()
    return flops, lockups, invert, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist, routed or final")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set")
    if not args.netlist or not Path(args.netlist).is_file():
        fail(f"no stitched netlist at '{args.netlist}'")
    cells = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    liberty = Path(flow_home, "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

    # Read the netlist
    start = time.monotonic()
    try:
        netlist = Netlist(Path(args.netlist), output_pins(liberty))
    except ValueError as error:
        fail(f"{args.netlist}: {error}")
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("sg13g2_sdf")}
    chains = len([port for port in netlist.ports if port.startswith("scan_in[")])
    say(f"{netlist.top}: {len(netlist.instances)} cells, {len(scan_flops)} scan flops, {chains} chains,"
        f" read in {time.monotonic() - start:.0f} s")
    if chains == 0 or not scan_flops:
        fail("the netlist has no scan chain")

    # Trace every chain from its own connectivity
    broken = 0
    lengths = []
    inversions = []
    chained = set()
    for chain in range(chains):
        flops, lockups, invert, problem = trace_chain(netlist, chain)
        lengths.append(len(flops))
        inversions.append(invert)
        chained.update(flops)
        if problem:
            broken += 1
            say(f"chain {chain}: broken {len(flops)} flops back from scan_out[{chain}], where {problem}")
        else:
            say(f"chain {chain}: {len(flops)} flops, {lockups} lockup latches{', inverting' if invert else ''}")
    unchained = sorted(scan_flops - chained)
    if unchained:
        say(f"{len(unchained)} scan flops on no chain, for example {', '.join(unchained[:3])}")

    # Write the instance, every other input held inactive
    connections = []
    for name, (msb, lsb) in netlist.widths.items():
        direction = netlist.ports[bits(name, msb, lsb)[0]]
        if name in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            level = "1'b1" if name in HELD_HIGH else "'0"
            connections.append(f".{name}({level})")
    cycles = max(lengths) + PATTERN_BITS
    (out / "scan_dut.svh").write_text(
        f"`define SCAN_CHAINS {chains}\n"
        f"`define SCAN_CYCLES {cycles}\n"
        f"`define SCAN_DUT {netlist.top} dut ({', '.join(connections)});\n")

    # Build with the SRAM models that the netlist uses
    design = json.loads(Path("design.json").read_text())
    masters = {master for master, _ in netlist.instances.values()}
    sram_models = [srams / f"{name}.v" for name in design["macros"] if name in masters]
    if sram_models:
        sram_models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                        srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models = out / "sg13g2_stdcell_qdelay.v"
    write_qdelay_models(cells, models)
    image = out / "scan_shift.vvp"
    say("building with Icarus")
    start = time.monotonic()
    with open(out / "build.log", "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-gspecify", f"-I{out}", "-o", str(image),
                                "-s", "scan_shift_tb", "tests/reset_x/scan_shift_tb.sv", args.netlist,
                                *map(str, sram_models), str(models), str(cells / "sg13g2_udp.v")],
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        subprocess.run(["tail", "-n", "20", str(out / "build.log")])
        fail(f"the build failed, log in {out / 'build.log'}")
    say(f"built in {time.monotonic() - start:.0f} s")

    # Shift, echoing the testbench's own lines
    plusargs = [f"+seed={args.seed}"]
    plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={invert}" for chain, invert in enumerate(inversions)]
    start = time.monotonic()
    verdict = None
    with open(out / "run.log", "w") as log:
        run = subprocess.Popen(["vvp", "-n", str(image), *plusargs], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line, end="", flush=True)
                if line.startswith("scan_shift: PASS"):
                    verdict = True
                elif line.startswith("scan_shift: FAIL"):
                    verdict = False
        run.wait()
    say(f"ran in {time.monotonic() - start:.0f} s, log in {out / 'run.log'}")

    if verdict is None:
        fail("the testbench gave no verdict")
    if verdict and not broken and not unchained:
        say("PASS")
        sys.exit(0)
    say(f"FAIL, {broken} broken chains, {len(unchained)} scan flops on no chain")
    sys.exit(1)


if __name__ == "__main__":
    main()
