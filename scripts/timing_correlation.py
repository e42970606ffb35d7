#!/usr/bin/env python3
"""Guntur-FRC timing correlation between the flow and the sign-off"""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "timing_correlation.tcl"
LIMIT_NS = 0.1
CHECKS = {"setup": "max", "hold": "min"}
OTHER_GROUPS = ["asynchronous", "gated clock", "path delay"]

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
TIME_LINE = re.compile(rf"^\s*({NUMBER})\s+data (arrival|required) time$")
EDGE_LINE = re.compile(rf"^\s*{NUMBER}\s+({NUMBER})\s+clock \S+ \((rise|fall) edge\)$")
ROW_LINE = re.compile(rf"^\s*(?:{NUMBER}\s+)+\S.*$")
PIN_ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)*({NUMBER})\s+[\^v] (\S+) \(")
CONTINUED = re.compile(r"^\s+\(.*\)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] .*$")
BORROWING = re.compile(rf"^\S.*\s{{2,}}{NUMBER}$")


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_paths(path, path_type):
    # Every line of a report_checks report is recognized, or the report is refused
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    paths = []
    current = None
    borrowing = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or WARNING.match(line) or HEADER.match(line) or re.match(r"^-+$", line):
            continue
        if line == "No paths found." and current is None:
            continue

        # A latch path is followed by its time borrowing
        if line == "Time Borrowing Information" and current is None and paths:
            borrowing = True
            continue
        if borrowing and BORROWING.match(line):
            continue

        if line.startswith("Startpoint: "):
            if current is not None:
                raise Unreadable(f"{where}: a path starts before the last one ended")
            borrowing = False
            current = {"start": line.split()[1], "rows": [], "section": "arrival"}
            continue
        if current is None:
            raise Unreadable(f"{where}: unparsed line outside a path: {line!r}")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1].strip()
        elif line.startswith("Path Type: "):
            found = line.split(": ", 1)[1].strip()
            if found != path_type:
                raise Unreadable(f"{where}: path type {found}, expected {path_type}")
        elif CONTINUED.match(line):
            pass
        elif match := SLACK_LINE.match(line):
            for key in ("end", "group", "arrival", "required"):
                if key not in current:
                    raise Unreadable(f"{where}: path ends without its {key}")
            current["slack"] = float(match.group(1))
            del current["section"]
            paths.append(current)
            current = None
        elif match := TIME_LINE.match(line):
            current.setdefault(match.group(2), float(match.group(1)))
            if match.group(2) == "arrival":
                current["section"] = "required"
        elif ROW_LINE.match(line):
            current["rows"].append((current["section"], line))
        else:
            raise Unreadable(f"{where}: unparsed line: {line!r}")
    if current is not None:
        raise Unreadable(f"{path}: the last path has no slack line")
    return paths


def clock_at(path, section, instance):
    # Clock arrival at the register's clock pin, counted from the clock edge of that section
    edge = None
    for row_section, line in path["rows"]:
        if row_section != section:
            continue
        if edge is None and (match := EDGE_LINE.match(line)):
            edge = float(match.group(1))
        elif edge is not None and (match := PIN_ROW.match(line)) and match.group(2).startswith(instance + "/"):
            return float(match.group(1)) - edge
    return None


def worst_by_group(paths):
    groups = {}
    for path in paths:
        if path["group"] not in groups or path["slack"] < groups[path["group"]]["slack"]:
            groups[path["group"]] = path
    return groups


def run_session(args, mode, sdc, role, work):
    out = work / mode / role
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("session.tsv", "setup.rpt", "hold.rpt", "session.log"):
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, CORRELATION_MODE=mode, CORRELATION_CORNER=role,
                       CORRELATION_SDC=str(Path(sdc).resolve()), CORRELATION_ODB=str(args.odb.resolve()),
                       CORRELATION_SPEF=str(args.spef.resolve()), CORRELATION_OUT=str(out.resolve()))
    print(f"correlation: timing {mode} at the {role} corner", flush=True)
    began = time.monotonic()
    with open(out / "session.log", "w") as log:
        result = subprocess.run([args.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment)
    seconds = time.monotonic() - began
    if result.returncode != 0:
        return f"{mode} {role}: openroad stopped with status {result.returncode}, see {out / 'session.log'}"
    print(f"correlation: {mode} at the {role} corner timed in {seconds:.0f} s", flush=True)
    return None


def time_flow(args):
    for path in [args.odb, args.spef, *[Path(entry.split("=", 1)[1]) for entry in args.mode]]:
        if not path.is_file():
            print(f"correlation: {path} does not exist")
            return 2
    modes = dict(entry.split("=", 1) for entry in args.mode)
    corners = dict(entry.split("=", 1) for entry in args.corner)
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "inputs.json").unlink(missing_ok=True)

    # Time each mode at each corner in a session of its own, one thread each
    began = time.monotonic()
    jobs = [(mode, sdc, role) for mode, sdc in modes.items() for role in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        failures = [failure for failure in pool.map(lambda job: run_session(args, *job, args.work), jobs) if failure]
    for failure in failures:
        print(f"correlation: {failure}")
    if failures:
        return 2

    # Record what was timed, for the comparison
    inputs = {
        "odb": str(args.odb), "odb_sha256": sha256(args.odb), "spef": str(args.spef),
        "modes": {mode: {"sdc": os.path.relpath(Path(sdc).resolve(), ROOT), "sha256": sha256(sdc)}
                  for mode, sdc in modes.items()},
        "corners": corners,
    }
    (args.work / "inputs.json").write_text(json.dumps(inputs, indent=2) + "\n")
    print(f"correlation: {len(jobs)} sessions in {time.monotonic() - began:.0f} s on {args.threads} threads")
    return 0


def read_session(path):
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    session = {"clocks": [], "enables": {}, "worst": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} is incomplete")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 2:
            session["clocks"].append(fields[1])
        elif fields[0] == "enable" and len(fields) == 3:
            session["enables"][fields[1]] = fields[2]
        elif fields[0] == "annotation" and len(fields) == 3:
            session["bare_drivers"], session["bare_loaded"] = int(fields[1]), int(fields[2])
        elif fields[0] == "worst" and len(fields) == 3:
            session["worst"][fields[1]] = float(fields[2])
        elif fields[0] != "mode":
            raise Unreadable(f"{path}:{number}: unparsed line: {line!r}")
    return session


def check_worst(groups, worst, label):
    # The report's groups hold the timer's worst path
    if not groups:
        raise Unreadable(f"{label}: no path in the report")
    least = min(path["slack"] for path in groups.values())
    if abs(least - worst) > 1e-4:
        raise Unreadable(f"{label}: the report's worst slack {least:.4f} ns is not the timer's {worst:.6f} ns")


def compare(args):
    for stale in ("correlation.rst", "correlation.csv"):
        (args.out / stale).unlink(missing_ok=True)
    inputs_path = args.flow / "inputs.json"
    if not inputs_path.is_file():
        raise Unreadable(f"{inputs_path} does not exist; time the flow first")
    inputs = json.loads(inputs_path.read_text())

    # Hold the sign-off to the same database and constraints
    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        raise Unreadable(f"{report_path} does not exist")
    report = json.loads(report_path.read_text())
    judged = report.get("inputs", {})
    figures = report.get("checks", {}).get("slack", {}).get("figures", {})
    databases = {name: digest for name, digest in judged.items() if name.endswith(".odb")}
    if inputs["odb_sha256"] not in databases.values():
        raise Unreadable(f"the sign-off in {args.signoff} judged {', '.join(databases) or 'no database'}, "
                         f"not the content of {inputs['odb']}")
    for entry in inputs["modes"].values():
        if judged.get(entry["sdc"]) != entry["sha256"]:
            raise Unreadable(f"the sign-off did not read {entry['sdc']} as it stands")
    print(f"correlation: sign-off {args.signoff} judged the same database and constraints")

    rows = []
    flags = []
    for mode in inputs["modes"]:
        for role, corner in inputs["corners"].items():
            session = read_session(args.flow / mode / role / "session.tsv")
            if session["bare_loaded"]:
                raise Unreadable(f"{mode} {role}: {session['bare_loaded']} loaded drivers have no parasitics")
            loose = [pin for pin, value in session["enables"].items() if value not in ("0", "1")]
            if loose:
                print(f"correlation: {mode} {role}: mux enables not held by case analysis: {', '.join(loose)}")
            found = {}
            for check, side in CHECKS.items():
                flow = worst_by_group(read_paths(args.flow / mode / role / f"{check}.rpt", side))
                check_worst(flow, session["worst"][side], f"flow {mode} {role} {check}")
                signoff = worst_by_group(read_paths(args.signoff / "timing" / mode / corner / f"{check}.rpt", side))
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in figures:
                    raise Unreadable(f"{report_path} has no figure {figure}")
                check_worst(signoff, figures[figure]["value"], f"sign-off {mode} {corner} {check}")
                for clock in session["clocks"]:
                    for name, groups in (("flow", flow), ("sign-off", signoff)):
                        if clock not in groups:
                            raise Unreadable(f"{name} {mode} {corner} {check}: no path of clock {clock}")
                if set(flow) != set(signoff):
                    raise Unreadable(f"{mode} {corner} {check}: groups differ, flow {sorted(flow)}, "
                                     f"sign-off {sorted(signoff)}")
                found[check] = (flow, signoff)
            others = sorted((set(found["setup"][0]) | set(found["hold"][0])) - set(session["clocks"]),
                            key=lambda name: ((OTHER_GROUPS + [name]).index(name), name))
            for group in session["clocks"] + others:
                row = {"mode": mode, "role": role, "corner": corner, "group": group}
                for check, (flow, signoff) in found.items():
                    if group not in flow:
                        continue
                    ours, theirs = flow[group], signoff[group]
                    difference = ours["slack"] - theirs["slack"]
                    row[check] = (ours, theirs, difference)
                    if abs(difference) > LIMIT_NS + 1e-9:
                        flags.append((mode, role, check, group, ours, theirs, difference))
                rows.append(row)
    return inputs, rows, flags


def cell(row, check, index):
    if check not in row:
        return "none"
    entry = row[check]
    return f"{entry[index]['slack']:.4f}" if index < 2 else f"{entry[2]:+.4f}"


def over(row):
    return ", ".join(check for check in CHECKS if check in row and abs(row[check][2]) > LIMIT_NS + 1e-9)


def describe(flag):
    mode, role, check, group, ours, theirs, difference = flag
    text = [f"{mode} {role} {check} {group}: flow {ours['slack']:.4f}, sign-off {theirs['slack']:.4f}, "
            f"difference {difference:+.4f} ns"]
    for name, path in (("flow", ours), ("sign-off", theirs)):
        launch = clock_at(path, "arrival", path["start"])
        capture = clock_at(path, "required", path["end"])
        text.append(f"    {name}: {path['start']} to {path['end']}, arrival {path['arrival']:.4f}, "
                    f"required {path['required']:.4f}, launch clock "
                    f"{'none' if launch is None else f'{launch:.4f}'}, capture clock "
                    f"{'none' if capture is None else f'{capture:.4f}'}")
    return "\n".join(text)


def write_outputs(args, inputs, rows):
    headers = ["Mode", "Corner", "Path group", "Setup, flow", "Setup, sign-off", "Setup, flow less sign-off",
               "Hold, flow", "Hold, sign-off", "Hold, flow less sign-off", "Over 0.1 ns"]
    table = [[row["mode"], row["role"], row["group"], cell(row, "setup", 0), cell(row, "setup", 1),
              cell(row, "setup", 2), cell(row, "hold", 0), cell(row, "hold", 1), cell(row, "hold", 2), over(row)]
             for row in rows]

    # Print the table to the log
    widths = [max(len(line[column]) for line in [headers] + table) for column in range(len(headers))]
    print()
    for line in [headers] + table:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print()

    # Write the list-table for a run record
    corners = ", ".join(f"{role} is {name}" for role, name in inputs["corners"].items())
    lines = [f".. Flow: {inputs['odb']} with {inputs['spef']}.", f"   Sign-off: {args.signoff}.",
             f"   Corners: {corners}.", "",
             ".. list-table:: Worst slack per path group in ns, the flow's timing against the sign-off's",
             "   :header-rows: 1", ""]
    for line in [headers] + table:
        lines.append(f"   * - {line[0]}")
        lines.extend(f"     - {text}" if text else "     -" for text in line[1:])
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "correlation.rst").write_text("\n".join(lines) + "\n")

    # Write the same figures, with the worst endpoints, as CSV
    with open(args.out / "correlation.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["mode", "corner", "group", "check", "flow_ns", "signoff_ns", "difference_ns", "over_limit",
                         "flow_endpoint", "signoff_endpoint"])
        for row in rows:
            for check in CHECKS:
                if check not in row:
                    continue
                ours, theirs, difference = row[check]
                writer.writerow([row["mode"], row["corner"], row["group"], check, f"{ours['slack']:.4f}",
                                 f"{theirs['slack']:.4f}", f"{difference:.4f}", int(abs(difference) > LIMIT_NS + 1e-9),
                                 ours["end"], theirs["end"]])
    print(f"correlation: wrote {args.out / 'correlation.rst'} and {args.out / 'correlation.csv'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("time", help="time the finished database in the flow's own sessions")
    timing.add_argument("--odb", type=Path, required=True)
    timing.add_argument("--spef", type=Path, required=True)
    timing.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    timing.add_argument("--corner", action="append", required=True, help="ROLE=NAME, as slow=slow_1p08V_125C")
    timing.add_argument("--work", type=Path, required=True)
    timing.add_argument("--threads", type=int, default=2)
    timing.add_argument("--openroad", default="openroad")
    comparison = commands.add_parser("compare", help="compare the flow's worst slack with the sign-off's")
    comparison.add_argument("--flow", type=Path, required=True)
    comparison.add_argument("--signoff", type=Path, required=True)
    comparison.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if args.command == "time":
        return time_flow(args)
    try:
        inputs, rows, flags = compare(args)
    except Unreadable as error:
        print(f"correlation: {error}")
        print("correlation: could not compare")
        return 2
    write_outputs(args, inputs, rows)
    for flag in flags:
        print(describe(flag))
    if flags:
        print(f"correlation: FAIL, {len(flags)} differences over {LIMIT_NS} ns")
        return 1
    print(f"correlation: PASS, every difference within {LIMIT_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
