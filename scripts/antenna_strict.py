#!/usr/bin/env python3
"""Antenna check on a GDS with a stricter copy of the kit's KLayout antenna deck.

The kit's antenna.drc gives a gate the protection of a diode, or of a driver's diffusion, whenever the two are joined
by any metal of the finished layout. While the lower metals are made, a diode that only a higher metal joins protects
nothing. The stricter copy, written here at run time from the kit's deck ('signoff help closing', ihp-sg13g2), counts
a diode or a driver for a layer only where the metal up to that layer joins it. The check reads the whole GDS, the
metal and gates inside the SRAMs too, which check_antennas does not see.

The deck is never copied into the project: it is rewritten from $PDK_ROOT into the work folder on each run. Each of
the four rewrites must match the kit's deck exactly once, or the check cannot run.

Exit status: 0 when the report has no item, 1 when it has any (each is listed with its rule, place and figures),
2 when the check could not run (missing deck or GDS, a rewrite that does not match, KLayout failing, a report
missing or unparsed).
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"


class CannotRun(Exception):
    pass


def strict_deck(kit_deck: Path) -> str:
    """The kit's deck with each diode counted only from the metal that joins it"""
    text = kit_deck.read_text()
    rule_dir = str(kit_deck.parent)
    rewrites = [
        # No diode flag over the whole net
        (re.escape("area(d) > 0.16 ? 1 : 0"), lambda m: "0"),
        # Each layer's ratio sees the diodes joined so far...
        (re.escape("{ var =>"), lambda m: '{ "d" => diode, var =>'),
        # ...and is zero where one of them is large enough
        (re.escape("area(#{var})"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
        # The rule values are read beside the kit's deck
        (r"(?m)^ *script_dir = .*$", lambda m: f"  script_dir = '{rule_dir}'"),
    ]
    for pattern, replace in rewrites:
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            raise CannotRun(f"the rewrite {pattern!r} matched the kit's deck {count} times, not once")
    return text


def parse_report(report: Path):
    """Categories and items of a KLayout report database"""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"report {report} unreadable: {error}")
    if root.tag != "report-database":
        raise CannotRun(f"report {report} is not a KLayout report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CannotRun(f"report {report} has no categories or no items section")
    names = [category.findtext("name") for category in categories.iter("category")]
    if not names:
        raise CannotRun(f"report {report} lists no rule")
    found = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.append((category, values))
    return names, found


# The figure that each cumulative rule bounds, as the deck names it
LAYER_FIGURES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def describe(category, values):
    """The place of an item, and its figure: the bounded ratio for a cumulative rule, every attached value else"""
    place = ""
    figures = {}
    for value in values:
        shape = re.match(r"\s*(polygon|box|edge-pair|edge|text):\s*\(?(.*)", value)
        if shape:
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape.group(2))]
            if points and not place:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                place = f"({min(xs):.3f}, {min(ys):.3f}) to ({max(xs):.3f}, {max(ys):.3f}) um"
            continue
        figure = re.match(r"\s*\[#(\w+)\]\s*\w+:\s*(\S+)", value)
        if figure:
            figures[figure.group(1)] = figure.group(2)
        else:
            figures[f"value {len(figures) + 1}"] = value.strip()
    rule = re.match(r"Ant\.[bdef]_(\w+)$", category)
    if rule and LAYER_FIGURES.get(rule.group(1)) in figures:
        name = LAYER_FIGURES[rule.group(1)]
        return place, f"{name} {float(figures[name]):.1f}"
    return place, " ".join(f"{name} {value}" for name, value in figures.items())


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, type=Path, help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()
    # KLayout reads the deck's paths from its own folder, so every path it gets is absolute
    args.gds = args.gds.resolve()
    args.work = args.work.resolve()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CannotRun("PDK_ROOT is not set")
        kit_deck = Path(pdk_root) / "ihp-sg13g2" / DECK
        if not kit_deck.is_file():
            raise CannotRun(f"no deck at {kit_deck}")
        if not args.gds.is_file():
            raise CannotRun(f"no GDS at {args.gds}")
        args.work.mkdir(parents=True, exist_ok=True)
        deck = args.work / "strict_antenna.drc"
        deck.write_text(strict_deck(kit_deck))
        report = args.work / "antenna.lyrdb"
        log = args.work / "antenna.log"
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with log.open("w") as output:
            try:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"KLayout did not finish in {args.timeout} s, log in {log}")
            except OSError as error:
                raise CannotRun(f"KLayout could not start: {error}")
        if result.returncode != 0:
            raise CannotRun(f"KLayout exited with {result.returncode}, log in {log}")
        names, found = parse_report(report)
    except CannotRun as error:
        print(f"antenna-strict: could not run: {error}")
        return 2

    rules = ", ".join(names)
    summary = args.work / "summary.txt"
    lines = [f"strict antenna deck on {args.gds} (top {args.top}): {len(names)} rules ({rules})"]
    counts = {}
    for category, _ in found:
        counts[category] = counts.get(category, 0) + 1
    gates = set()
    for category, values in found:
        place, figure = describe(category, values)
        gates.add(place)
        lines.append(f"  {category}: gate at {place}: {figure}".rstrip())
    if found:
        lines.append(f"FAIL: {len(gates)} gates, " +
                     ", ".join(f"{count} at {name}" for name, count in sorted(counts.items())))
    else:
        lines.append("PASS: no item at any rule")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
