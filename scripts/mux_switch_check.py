#!/usr/bin/env python3
"""Guntur-FRC clock mux switching check"""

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
from scan_shift_check import Netlist, output_pins  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
UNIT_FILES = ["rtl/reset_sync.sv", "rtl/sync_bit.sv", "rtl/clock_mux_test.sv", "rtl/clock_mux_glitchfree.sv", "rtl/clock_reset.sv"]
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}
SELECT_NETS = ["sel_sd", "reg_sel_sd"]
ROOT_BUFFER_LOAD_PF = "0.016"
MUX_OUTPUTS = {"clk_cap": "u_clock_reset.u_cap_mux.u_or", "clk_vo": "u_clock_reset.u_vo_mux.u_or"}


# Clock and reset unit alone, mapped as the block's synthesis maps it
UNIT_SYNTHESIS = """
yosys -import
set slow_lib $::env(STDCELL_SLOW_LIB)
read_liberty -lib $slow_lib
read_slang --top clock_reset {*}$::env(CLOCK_RESET_FILES)
hierarchy -check -top clock_reset
synth -top clock_reset -flatten
opt_clean -purge
set dont_use {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2 -dont_use *IOPad*}
dfflibmap -liberty $slow_lib {*}$dont_use
opt
abc -liberty $slow_lib {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
autoname
write_verilog -noattr -noexpr -nohex -nodec $::env(CLOCK_RESET_NETLIST)
"""

# Delays of one corner, with parasitics where the netlist is routed
WRITE_SDF = """
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDF_NETLIST)
link_design $::env(SDF_TOP)
if {$::env(SDF_SPEF) ne ""} {
    read_spef $::env(SDF_SPEF)
    report_parasitic_annotation -report_unannotated
}
if {$::env(SDF_OUTPUT_LOAD) ne ""} {
    set_load $::env(SDF_OUTPUT_LOAD) [all_outputs]
}
write_sdf -divider . -no_timestamp $::env(SDF_OUT)
"""


def say(text):
    print(f"mux_switch: {text}", flush=True)


def fail(text):
    say(text)
    say("FAIL, the check could not run")
    sys.exit(2)


def run_logged(command, log_path, env=None):
    with open(log_path, "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    if done.returncode != 0:
        subprocess.run(["tail", "-n", "20", str(log_path)])
        fail(f"{command[0]} failed, log in {log_path}")


def plain(name):
    """A plain identifier for a flat name, because Icarus cannot match escaped
    instance names from an SDF file."""
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def mux_cone(netlist, outputs, select):
    """The fan-in cone of both mux outputs, cut at the ports and the select net.
    Scan inputs are cut too, since scan_en is low in this mode."""
    inputs = set()
    cells = set()
    pending = list(outputs.values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == select:
            continue
        master, name, _ = netlist.drivers.get(net, (None, None, None))
        if master == "port":
            inputs.add(name)
            continue
        if master is None:
            continue
        cells.add(name)
        cell_master, pins = netlist.instances[name]
        for pin, pin_net in pins.items():
            if pin in netlist.outputs.get(cell_master, ()) or not pin_net or "'" in pin_net:
                continue
            if cell_master.startswith("sg13g2_sdf") and pin in ("SCD", "SCE"):
                continue
            pending.append(netlist.find(pin_net))
    return cells, inputs


def write_cone(netlist, cells, inputs, outputs, select, path):
    names = {select: "sel"}
    names.update({net: port for port, net in outputs.items()})
    names.update({port: port for port in inputs})
    lines = []
    wires = set()
    for name in sorted(cells):
        master, pins = netlist.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if master.startswith("sg13g2_sdf") and pin in ("SCD", "SCE"):
                connections.append(f".{pin}(1'b0)")
            elif not net:
                connections.append(f".{pin}()")
            elif "'" in net:
                connections.append(f".{pin}({net})")
            else:
                net = netlist.find(net)
                if net not in names:
                    names[net] = "n_" + plain(net)
                    wires.add(names[net])
                connections.append(f".{pin}({names[net]})")
        lines.append(f"  {master} {plain(name)} ({', '.join(connections)});")
    ports = sorted(inputs) + ["sel"]
    text = [f"module mux_cone ({', '.join(ports + list(outputs))});"]
    text += [f"  input {port};" for port in ports]
    text += [f"  output {port};" for port in outputs]
    text += [f"  wire {wire};" for wire in sorted(wires)]
    path.write_text("\n".join(text + lines + ["endmodule", ""]))
    return ports, names


def split_pin(token):
    """Instance and pin of an SDF port path, or no instance for a port."""
    match = re.match(r"^(.*[^\\])\.([A-Za-z0-9_]+)$", token)
    if not match:
        return None, token.replace("\\", "")
    return match.group(1).replace("\\", ""), match.group(2)


def cone_wire(line, netlist, cone_names, cone_ports, net_names):
    """An INTERCONNECT entry in the cone's names, or None when it feeds no cone pin."""
    match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", line)
    if not match:
        return None
    source, sink, values = match.groups()
    sink_instance, sink_pin = split_pin(sink)
    name = cone_names.get(plain(sink_instance or ""))
    if name is None:
        return None
    master, pins = netlist.instances[name]
    net = pins.get(sink_pin)
    if not net or "'" in net or (master.startswith("sg13g2_sdf") and sink_pin in ("SCD", "SCE")):
        return None

    # Name the source as the cone sees it
    source_instance, source_pin = split_pin(source)
    cone_net = net_names.get(netlist.find(net))
    if source_instance and plain(source_instance) in cone_names:
        source = f"{plain(source_instance)}.{source_pin}"
    elif cone_net in cone_ports:
        source = cone_net
    else:
        return None
    delay = max((float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*", values)), default=0.0)
    return f"    (INTERCONNECT {source} {plain(name)}.{sink_pin} {values})", delay


def cone_sdf(text, cells, netlist, net_names, cone_ports):
    """Keep the cone's cells and wires in a form that Icarus can annotate. Its
    SDF reader takes no COND entries, nor min::max triples with an empty
    typical value, so conditional arcs are dropped and the late value is kept.
    Wire delays are renamed to the cone's instances and ports and need
    -ginterconnect. Timing checks are dropped too, since Icarus ignores them."""
    cone_names = {plain(name): name for name in cells}
    before, blocks, after = [], [], []
    block = None
    depth = 0
    for line in text.splitlines():
        if block is None and line.strip().startswith("(CELL"):
            block = []
            depth = 0
        if block is None:
            (after if blocks else before).append(line)
            continue
        block.append(line)
        depth += line.count("(") - line.count(")")
        if depth == 0:
            blocks.append(block)
            block = None

    # Keep the wires into cone pins
    wires = []
    longest = 0.0
    for block in blocks:
        if not re.search(r"\(INSTANCE\s*\)", "\n".join(block[:4])):
            continue
        for line in block:
            if line.strip().startswith("(INTERCONNECT"):
                wire = cone_wire(line, netlist, cone_names, cone_ports, net_names)
                if wire:
                    wires.append(wire[0])
                    longest = max(longest, wire[1])
    kept = []
    if wires:
        kept.append("\n".join([" (CELL", '  (CELLTYPE "mux_cone")', "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
                              + wires + ["   )", "  )", " )"]))

    # Keep the cone's cells
    cells_kept = 0
    for block in blocks:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", "\n".join(block))
        instance = plain(match.group(1).replace("\\", "")) if match else ""
        if not instance or instance not in cone_names:
            continue
        lines = []
        skip = 0
        for line in block:
            stripped = line.strip()
            if skip == 0 and stripped.startswith(("(COND", "(TIMINGCHECK", "(INTERCONNECT")):
                skip = max(line.count("(") - line.count(")"), 0)
                continue
            if skip > 0:
                skip += line.count("(") - line.count(")")
                continue
            if stripped.startswith("(INSTANCE"):
                line = f"  (INSTANCE {instance})"
            lines.append(line)
        kept.append("\n".join(lines))
        cells_kept += 1

    # Keep single values and drop empty delay groups
    text = "\n".join(before + kept + after) + "\n"
    text = re.sub(r"(-?[0-9.]+)::(-?[0-9.]+)", r"\2", text)
    text = re.sub(r"\(ABSOLUTE\s*\)", "", text)
    text = re.sub(r"\(DELAY\s*\)", "", text)
    return text, cells_kept, len(wires), longest


def annotated_drivers(log_path, netlist, cells, inputs):
    """Count the cone's drivers that OpenSTA found parasitics for. A driver
    without them would leave its wire at zero delay."""
    text = log_path.read_text()
    match = re.search(r"Found (\d+) unannotated drivers", text)
    if not match:
        fail(f"no parasitic annotation report in {log_path}")
    unannotated = {line.strip().replace("\\", "") for line in text.splitlines() if line.startswith(" ")}
    drivers = set(inputs)
    for name in cells:
        master, pins = netlist.instances[name]
        drivers.update(f"{name}/{pin}" for pin, net in pins.items() if net and pin in netlist.outputs.get(master, ()))
    missing = sorted(drivers & unannotated)
    if missing:
        fail(f"no parasitics for {len(missing)} cone drivers in {log_path}: {', '.join(missing[:5])}")
    return len(drivers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/guntur_frc/finish/guntur_frc.v", help="the routed netlist")
    parser.add_argument("--spef", default="build/guntur_frc/finish/guntur_frc.spef", help="its parasitics")
    parser.add_argument("--mux-rtl", help="synthesize clock_reset alone with this source of clock_mux_glitchfree")
    parser.add_argument("--corner", action="append", choices=list(CORNERS), help="default: every corner")
    parser.add_argument("--out", default="build/checks/mux_switch")
    args = parser.parse_args()

    os.chdir(ROOT)
    started = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set")
    lib_dir = Path(flow_home, "platforms", "ihp-sg13g2", "lib")
    sram_lib_dir = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    cells = Path(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    macros = json.loads(Path("design.json").read_text())["macros"]
    corners = args.corner or list(CORNERS)

    # Synthesize the unit alone with another mux, or take the routed netlist and its parasitics
    spef = None
    if args.mux_rtl:
        netlist_path = out / "clock_reset.v"
        files = [args.mux_rtl if name.endswith("clock_mux_glitchfree.sv") else name for name in UNIT_FILES]
        say("synthesizing clock_reset with " + args.mux_rtl)
        env = dict(os.environ, STDCELL_SLOW_LIB=str(lib_dir / CORNERS["slow"][0]),
                   CLOCK_RESET_FILES=" ".join(files), CLOCK_RESET_NETLIST=str(netlist_path), TMPDIR="/tmp")
        script = out / "synth.tcl"
        script.write_text(UNIT_SYNTHESIS)
        run_logged(["yosys", "-c", str(script)], out / "synth.log", env)
    else:
        netlist_path = Path(args.netlist)
        spef = Path(args.spef)
        for path in (netlist_path, spef):
            if not path.is_file():
                fail(f"{path} is missing")
        header = dict(re.findall(r"^\*(DESIGN|PROGRAM|DATE) \"([^\"]*)\"", spef.read_text(errors="replace")[:2000],
                                 re.M))
        say(f"parasitics {spef}: one extraction of {header.get('DESIGN', '?')} by {header.get('PROGRAM', '?')}"
            f" ({header.get('DATE', 'no date')})")
    say(f"netlist {netlist_path}")

    # Find the mux outputs and the select
    start = time.monotonic()
    netlist = Netlist(netlist_path, output_pins(lib_dir / CORNERS["slow"][0]))
    outputs = {}
    for port, cell in MUX_OUTPUTS.items():
        if port in netlist.ports:
            outputs[port] = netlist.find(port)
        elif cell in netlist.instances:
            outputs[port] = netlist.find(netlist.instances[cell][1]["X"])
        else:
            fail(f"{netlist.top} has neither a port {port} nor a cell {cell}")
    select = None
    for net in SELECT_NETS:
        if netlist.find(net) in netlist.drivers:
            select = netlist.find(net)
            break
    if select is None:
        fail(f"{netlist.top} has no select net ({', '.join(SELECT_NETS)})")

    # Cut out the cone that drives both mux outputs
    cone_cells, cone_inputs = mux_cone(netlist, outputs, select)
    cone_path = out / "mux_cone.v"
    ports, net_names = write_cone(netlist, cone_cells, cone_inputs, outputs, select, cone_path)
    masters = sorted({netlist.instances[name][0] for name in cone_cells})
    say(f"{netlist.top}: mux cone of {len(cone_cells)} cells from {', '.join(sorted(cone_inputs))} and the select,"
        f" read in {time.monotonic() - start:.0f} s")
    say(f"cone cells: {', '.join(masters)}")
    known = {"core_clk", "cap_hd_clk", "cap_sd_clk", "vo_hd_clk", "vo_sd_clk", "hclk", "test_clk", "test_mode",
             "core_rst_n", "cap_rst_n", "vo_rst_n", "hresetn"}
    connections = []
    for port in ports:
        signal = "sel_sd" if port == "sel" else port if port in known else "1'b0"
        connections.append(f".{port}({signal})")
    connections += [f".{port}({port})" for port in outputs]
    (out / "mux_dut.svh").write_text(f"`define MUX_DUT mux_cone dut ({', '.join(connections)});\n")

    # Write the delays for each corner with OpenSTA. With parasitics they come
    # from the whole routed netlist. Without, they come from the cone alone
    # with each mux output loaded by one clock tree root buffer, because before
    # clock tree synthesis a mux output drives every flop of its tree and its
    # delays would be far off.
    delays = {}
    used_macros = [name for name in macros if any(master == name for master, _ in netlist.instances.values())]
    for corner in corners:
        cell_lib, sram_corner = CORNERS[corner]
        sdf = out / f"delays_{corner}.sdf"
        libs = [str(lib_dir / cell_lib)]
        if spef:
            libs += [str(sram_lib_dir / f"{name}_{sram_corner}.lib") for name in used_macros]
            env = dict(os.environ, SDF_NETLIST=str(netlist_path), SDF_TOP=netlist.top, SDF_SPEF=str(spef),
                       SDF_OUTPUT_LOAD="")
        else:
            env = dict(os.environ, SDF_NETLIST=str(cone_path), SDF_TOP="mux_cone", SDF_SPEF="",
                       SDF_OUTPUT_LOAD=ROOT_BUFFER_LOAD_PF)
        env.update(SDF_LIBS=" ".join(libs), SDF_OUT=str(sdf))
        script = out / "write_sdf.tcl"
        script.write_text(WRITE_SDF)
        say(f"{corner} corner: writing delays with OpenSTA, cells from {cell_lib}")
        run_logged(["sta", "-no_init", "-no_splash", "-exit", str(script)], out / f"sdf_{corner}.log", env)
        delays[corner] = sdf
        if spef:
            drivers = annotated_drivers(out / f"sdf_{corner}.log", netlist, cone_cells, cone_inputs)
            say(f"{corner} corner: parasitics found for all {drivers} drivers of the cone")

            # The flow extracts once with the kit's nominal rules, so both corners see the same wires
            if corner == "slow":
                say(f"{corner} corner: wire delays rest on {spef.name}, the flow's one extraction with the kit's"
                    f" nominal rules, not raised to a maximum-RC corner")
            else:
                say(f"{corner} corner: wire delays rest on the same nominal extraction as the slow corner"
                    f" ({spef.name}), not on a minimum-RC one, and differ from the slow corner's only through"
                    f" the fast cells that drive them")
        else:
            say(f"{corner} corner: no parasitics, cone outputs loaded with {ROOT_BUFFER_LOAD_PF} pF")

    # Simulate each corner
    results = []
    for corner in corners:
        sdf = out / f"mux_cone_{corner}.sdf"
        text, annotated, wires, longest = cone_sdf(delays[corner].read_text(), cone_cells, netlist, net_names,
                                                   set(ports) | set(outputs))
        sdf.write_text(text)
        say(f"{corner} corner: delays of {annotated} of {len(cone_cells)} cone cells and {wires} wires"
            f" (longest {longest:.3f} ns) from {delays[corner]}")
        if spef and wires == 0:
            fail(f"{corner} corner: no wire delay reached the cone")
        image = out / f"mux_switch_{corner}.vvp"
        run_logged(["iverilog", "-g2012", "-gspecify", "-ginterconnect", f'-DSDF_FILE="{sdf}"', f"-I{out}",
                    "-o", str(image), "-s", "mux_switch_tb", "tests/reset_x/mux_switch_tb.sv", str(cone_path),
                    str(cells / "sg13g2_stdcell.v"), str(cells / "sg13g2_udp.v")],
                   out / f"build_{corner}.log")
        say(f"{corner} corner: simulating")
        start = time.monotonic()
        verdict = None
        sdf_problems = 0
        narrowest = {}
        with open(out / f"run_{corner}.log", "w") as log:
            run = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
            for line in run.stdout:
                log.write(line)
                if "SDF ERROR" in line or "SDF WARNING" in line:
                    sdf_problems += 1
                    if sdf_problems <= 5:
                        say(f"{corner} corner: {line.strip()}")
                pulse = re.match(r"mux_switch: (clk_\w+) \d+ edges, narrowest high ([0-9.]+) ns, low ([0-9.]+) ns,"
                                 r" limit ([0-9.]+) ns", line)
                if pulse:
                    narrowest[pulse.group(1)] = (min(float(pulse.group(2)), float(pulse.group(3))),
                                                 float(pulse.group(4)))
                if line.startswith("mux_switch:"):
                    print(f"mux_switch: {corner}:{line[len('mux_switch:'):]}", end="", flush=True)
                    if line.startswith("mux_switch: PASS"):
                        verdict = True
                    elif line.startswith("mux_switch: FAIL"):
                        verdict = False
            run.wait()
        say(f"{corner} corner: ran in {time.monotonic() - start:.0f} s, log in {out / f'run_{corner}.log'}")
        if sdf_problems:
            fail(f"{corner} corner: {sdf_problems} SDF errors or warnings, so the delays were not all annotated")
        if verdict is None or set(narrowest) != set(outputs):
            fail(f"{corner} corner: the testbench gave no verdict or no pulse widths")
        results.append((corner, verdict, narrowest))

    # Summarize
    for corner, verdict, narrowest in results:
        for port, (width, limit) in sorted(narrowest.items()):
            say(f"{corner} corner: {port} narrowest pulse {width:.3f} ns, limit {limit:.3f} ns,"
                f" {'PASS' if width >= limit else 'FAIL'}")
    failed = [corner for corner, verdict, _ in results if not verdict]
    say(f"{' and '.join(corners)} {'corners' if len(corners) > 1 else 'corner'} checked in"
        f" {time.monotonic() - started:.0f} s")
    say(f"FAIL at {', '.join(failed)}" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
