#!/usr/bin/env python3
# Clock skew and insertion delay per tree

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tomllib
from pathlib import Path

SKEW_LIMIT_NS = 0.6
INSERTION_LIMIT_NS = 2.7
TREES = {
    "u_core_test_mux": "core",
    "u_cap_mux": "capture",
    "u_vo_mux": "output",
    "u_reg_test_mux": "register",
}

READ_VIEWS = """
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef [file join $::env(SRAM_DIR) lef $macro.lef]
}
"""

EXTRACT = """
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {{
    read_liberty $lib
}}
read_db {odb}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef {spef}
"""

# Each mode and corner is timed in a session of its own, so that no corner's latency leaks into another's
MEASURE = """
foreach lib [list $::env(STDCELL_{corner}_LIB) {{*}}$::env(SRAM_{corner}_LIBS)] {{
    read_liberty $lib
}}
read_db {odb}
{parasitics}
set ::clock_tree_built 1
read_sdc {sdc}

proc clock_root {{net}} {{
    global roots
    set name [$net getName]
    if {{[info exists roots($name)]}} {{
        return $roots($name)
    }}
    set root ""
    foreach bterm [$net getBTerms] {{
        set root [$bterm getName]
    }}
    foreach iterm [$net getITerms] {{
        if {{[[$iterm getMTerm] getIoType] ne "OUTPUT"}} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {{[string match sg13g2_slgcp* $master]}} {{
            set root [clock_root [[$inst findITerm CLK] getNet]]
        }} elseif {{[regexp {{^sg13g2_(buf|inv|dlygate)}} $master]}} {{
            set root [clock_root [[$inst findITerm A] getNet]]
        }} else {{
            set root [$inst getName]
        }}
    }}
    set roots($name) $root
    return $root
}}

set channel [open {table} w]
foreach pin [get_pins -hierarchical {{*/CLK */A_CLK */B_CLK}}] {{
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {{[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [$iterm getNet] eq "NULL"}} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $channel "[clock_root [$iterm getNet]]\\t[get_full_name $pin]\\t$late\\t$early"
}}
close $channel
puts "clock report: sinks written"
"""


def run_openroad(openroad, threads, script, log):
    script_path = log.with_suffix(".tcl")
    script_path.write_text(script)
    with open(log, "w") as output:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script_path)],
                                stdout=output, stderr=subprocess.STDOUT)
    return result.returncode


def tree_of(root):
    for part, tree in TREES.items():
        if part in root.split("."):
            return tree
    return None


def measure(args, spef, mode, sdc, corner):
    table = args.work / f"{mode}_{corner}.tsv"
    log = args.work / f"{mode}_{corner}.log"
    print(f"clock report: timing {mode} at the {corner} corner", flush=True)
    if spef is None:
        parasitics = f"source {Path(os.environ['DESIGN_DIR'], 'rc.tcl').resolve()}\nestimate_parasitics -placement"
    else:
        parasitics = f"read_spef {spef.resolve()}"
    script = READ_VIEWS + MEASURE.format(corner=corner.upper(), odb=args.odb.resolve(), parasitics=parasitics,
                            sdc=Path(sdc).resolve(), table=table.resolve())
    if run_openroad(args.openroad, 1, script, log) != 0 or not table.exists():
        return mode, corner, None, f"openroad failed, see {log}"
    arrivals = {}
    excluded = 0
    for line in table.read_text().splitlines():
        root, pin, late, early = line.split("\t")
        tree = tree_of(root)
        if tree is None:
            excluded += 1
            continue
        try:
            arrivals.setdefault(tree, []).append(float(late))
        except ValueError:
            return mode, corner, None, f"no clock arrival at {pin} ({tree} tree)"
    return mode, corner, (arrivals, excluded), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limits", type=Path, help="TOML with skew_ns and insertion_ns under [clock]")
    parser.add_argument("--placement", action="store_true",
                        help="estimate parasitics from placement, for a database that is not routed yet")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    skew_limit = SKEW_LIMIT_NS
    insertion_limit = INSERTION_LIMIT_NS
    if args.limits:
        limits = tomllib.loads(args.limits.read_text()).get("clock", {})
        skew_limit = limits.get("skew_ns", skew_limit)
        insertion_limit = limits.get("insertion_ns", insertion_limit)
    print(f"clock report: limits {skew_limit} ns skew, {insertion_limit} ns insertion delay")

    # Extract parasitics once from the routed database
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.odb.exists():
        print(f"clock report: {args.odb} does not exist")
        print("FAIL")
        return 1
    spef = None if args.placement else args.work / "routed.spef"
    if args.placement:
        print("clock report: parasitics estimated from placement, not extracted")
    elif not spef.exists() or spef.stat().st_mtime < args.odb.stat().st_mtime:
        print("clock report: extracting parasitics", flush=True)
        log = args.work / "extract.log"
        if run_openroad(args.openroad, args.threads, READ_VIEWS + EXTRACT.format(odb=args.odb.resolve(), spef=spef.resolve()), log):
            print(f"clock report: extraction failed, see {log}")
            print("FAIL")
            return 1

    # Time every mode at every corner
    modes = [entry.split("=", 1) for entry in args.mode]
    jobs = [(mode, sdc, corner) for mode, sdc in modes for corner in args.corners]
    workers = max(1, min(len(jobs), args.threads // 2))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda job: measure(args, spef, *job), jobs))

    # Print the table
    failures = []
    print()
    print(f"{'mode':<6} {'corner':<6} {'tree':<9} {'sinks':>6} {'min_ns':>7} {'mean_ns':>8} {'max_ns':>7} {'skew_ns':>8}  verdict")
    for mode, corner, measured, error in results:
        if error:
            print(f"{mode:<6} {corner:<6} {'-':<9} {'-':>6} {'-':>7} {'-':>8} {'-':>7} {'-':>8}  FAIL {error}")
            failures.append(f"{mode} {corner}: {error}")
            continue
        arrivals, excluded = measured
        for tree in TREES.values():
            values = arrivals.get(tree)
            if not values:
                print(f"{mode:<6} {corner:<6} {tree:<9} {0:>6} {'-':>7} {'-':>8} {'-':>7} {'-':>8}  FAIL no sinks")
                failures.append(f"{mode} {corner} {tree}: no sinks measured")
                continue
            least = min(values)
            most = max(values)
            skew = most - least
            misses = []
            if skew > skew_limit:
                misses.append(f"skew {skew:.3f} > {skew_limit}")
            if most > insertion_limit:
                misses.append(f"insertion {most:.3f} > {insertion_limit}")
            verdict = "FAIL " + ", ".join(misses) if misses else "pass"
            print(f"{mode:<6} {corner:<6} {tree:<9} {len(values):>6} {least:>7.3f} {sum(values) / len(values):>8.3f} "
                  f"{most:>7.3f} {skew:>8.3f}  {verdict}")
            failures.extend(f"{mode} {corner} {tree}: {miss}" for miss in misses)
    print()
    for failure in failures:
        print(f"clock report: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
