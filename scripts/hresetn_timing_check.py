#!/usr/bin/env python3
"""Guntur-FRC hresetn timing check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# hresetn takes the AHB-Lite input budget (Guntur-FRC interface, section Resets)
MAX_INPUT_DELAY = 5.5
MIN_INPUT_DELAY = 0.0

# Reset synchronizers, whose two stages absorb any arrival
SYNCHRONIZERS = ("u_clock_reset.u_reg_reset.", "u_clock_reset.u_axi_reset.")

STA_SCRIPT = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design guntur_frc
read_sdc {sdc}
set endpoints [get_pins -of_objects [get_nets hresetn] -filter "direction == input"]
puts "ENDPOINTS [llength $endpoints]"
foreach pin $endpoints {{
  set name [get_full_name $pin]
  if {{![string match */RESET_B $name]}} continue
  foreach kind {{max min}} {{
    puts "CHECK $kind $name"
    report_checks -from [get_ports hresetn] -to $pin -path_delay $kind -unconstrained -format full
  }}
}}
puts "DONE"
"""


def say(text):
    print(f"hresetn_timing: {text}", flush=True)


def cannot_run(text):
    say(text)
    say("FAIL, the check could not run")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/guntur_frc/synth/synth.v")
    parser.add_argument("--sdc", action="append", default=[], help="a mode's constraints (repeatable)")
    parser.add_argument("--out", default="build/checks/hresetn_timing")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("sta") is None:
        cannot_run("sta is not installed")
    if not Path(args.netlist).is_file():
        cannot_run(f"missing netlist {args.netlist}")
    sdcs = args.sdc or ["constraints/guntur_frc_hd.sdc", "constraints/guntur_frc_sd.sdc"]
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        cannot_run("FLOW_HOME and PDK_ROOT must be set")
    libs = [Path(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
    for macro in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        libs.append(Path(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{macro}_slow_1p08V_125C.lib"))
    for lib in libs:
        if not lib.is_file():
            cannot_run(f"missing library {lib}")

    misses = 0
    for sdc in sdcs:
        if not Path(sdc).is_file():
            cannot_run(f"missing constraints {sdc}")
        mode = Path(sdc).stem
        say(f"timing hresetn with {sdc}")
        script = out / f"{mode}.tcl"
        script.write_text(STA_SCRIPT.format(libs=" ".join(str(lib) for lib in libs), netlist=args.netlist, sdc=sdc))
        log = out / f"{mode}.log"
        with log.open("w") as handle:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        if status != 0 or "Error" in text:
            cannot_run(f"sta ended with status {status}, see {log}")
        found = re.search(r"^ENDPOINTS (\d+)$", text, re.M)
        if not found or int(found.group(1)) == 0 or "\nDONE" not in text:
            cannot_run(f"no endpoint of hresetn read from {log}")

        # Judge each flop that hresetn clears directly
        port_flops = 0
        for block in text.split("\nCHECK ")[1:]:
            kind, pin = block.split("\n", 1)[0].split()
            if pin.startswith(SYNCHRONIZERS):
                continue
            port_flops += kind == "max"
            check = "recovery" if kind == "max" else "removal"
            group = re.search(r"^Path Group: (.+)$", block, re.M)
            delay = re.search(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+ [\^v] input external delay", block, re.M)
            wanted = MAX_INPUT_DELAY if kind == "max" else MIN_INPUT_DELAY
            if group is None or group.group(1).strip() != "asynchronous":
                misses += 1
                seen = group.group(1).strip() if group else "none, the path is not timed"
                say(f"{mode}: {check} at {pin} is not timed as a reset release (path group: {seen})")
            elif delay is None or abs(float(delay.group(1)) - wanted) > 1e-3:
                misses += 1
                seen = delay.group(1) if delay else "none"
                say(f"{mode}: {check} at {pin} has an input delay of {seen} ns, not the {wanted} ns budget")
        if port_flops == 0:
            cannot_run(f"{mode}: no register port flop is cleared by hresetn")
        say(f"{mode}: {port_flops} flops cleared by hresetn directly, recovery and removal judged")

    if misses:
        say(f"FAIL, {misses} checks of hresetn are missing or off budget")
        sys.exit(1)
    say("PASS, hresetn releases every register port flop within the AHB-Lite budget, with recovery and removal timed")


if __name__ == "__main__":
    main()
