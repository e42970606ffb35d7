#!/usr/bin/env python3
"""Guntur-FRC floorplan check"""

import argparse
import json
import re
import sys

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0
REGION_DENSITY_MAX_PCT = 65.0
SCAN_CHAINS = 8
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"
CHIP_LAYER = "TopMetal2"
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    # Read components
    components = []
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components.append({"name": name, "master": master, "status": status,
                               "x": float(x) / scale, "y": float(y) / scale, "orientation": orientation})
        else:
            match = re.match(r"- (\S+) (\S+)", statement)
            components.append({"name": match.group(1), "master": match.group(2), "status": "UNPLACED"})
    design["components"] = components

    # Read pins
    pins = []
    for statement in statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "layers": layers,
                     "location": (float(placed.group(1)) / scale, float(placed.group(2)) / scale) if placed else None})
    design["pins"] = pins

    # Read placement blockages
    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blockages.append([float(value) / scale for value in box])
    design["blockages"] = blockages

    # Read supply wiring layers and scan chains
    design["special_layers"] = set(re.findall(r"\b(?:ROUTED|NEW|FIXED|SHIELD) (Metal\d|TopMetal\d)\b",
                                              "\n".join(statements(text, "SPECIALNETS"))))
    design["chains"] = len([s for s in statements(text, "SCANCHAINS") if s.startswith("-")])
    return design


def read_pin_order(path):
    order = {"north": [], "west": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            order.setdefault(words[0], []).append(words[1])
    return order


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


class Report:
    def __init__(self):
        self.failed = []
        self.pending = []

    def item(self, name, passed, figure):
        print("%-4s %-20s %s" % ("PASS" if passed else "FAIL", name, figure), flush=True)
        if not passed:
            self.failed.append(name)

    def pend(self, name, figure):
        print("%-4s %-20s %s" % ("OPEN", name, figure), flush=True)
        self.pending.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    print("reading %s" % args.def_path, flush=True)
    design = read_def(args.def_path)
    with open(args.settings) as handle:
        settings = json.load(handle)
    floorplan = settings["floorplan"]
    sizes = read_lef_sizes(args.lef)
    order = read_pin_order(args.pins)
    report = Report()

    # Split cells from macros
    cells = []
    macros = []
    unknown = set()
    for component in design["components"]:
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        if component["status"] == "UNPLACED":
            report.item("placed", False, "%s is not placed" % component["name"])
            continue
        width, height = sizes[component["master"]]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        component["box"] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        component["area"] = width * height
        (macros if component["master"].startswith("RM_IHPSG13") else cells).append(component)
    if unknown:
        report.item("views", False, "no LEF size for %s" % ", ".join(sorted(unknown)))

    # Check utilization over the core
    core = floorplan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(c["area"] for c in cells) + sum(m["area"] for m in macros)
    utilization = 100.0 * used / core_area
    report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                "%.1f%% of %.0f um2 (%d cells, %d macros), target %.0f +- %.0f"
                % (utilization, core_area, len(cells), len(macros), UTILIZATION_PCT, UTILIZATION_TOLERANCE))

    # Check cell density per region
    for region, box in floorplan["regions"].items():
        free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, b) for b in design["blockages"])
        area = 0.0
        for cell in cells:
            x = (cell["box"][0] + cell["box"][2]) / 2
            y = (cell["box"][1] + cell["box"][3]) / 2
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                area += cell["area"]
        density = 100.0 * area / free if free > 0 else 100.0
        report.item("density " + region, density <= REGION_DENSITY_MAX_PCT,
                    "%.1f%% (%.0f of %.0f um2 free), limit %.0f%%" % (density, area, free, REGION_DENSITY_MAX_PCT))

    # Check keep-outs round the macros
    halo = floorplan["halo_um"]
    intruders = []
    for macro in macros:
        keepout = (macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo, macro["box"][3] + halo)
        intruders += [cell["name"] for cell in cells if overlap(keepout, cell["box"]) > 1e-6]
    report.item("keep-outs", not intruders,
                "%d cells inside a %.0f um macro halo %s" % (len(intruders), halo, " ".join(intruders[:5])))

    # Check macro orientation
    wrong = []
    for macro in macros:
        intended = floorplan["orientation"].get(macro["name"])
        actual = DEF_ORIENTATIONS.get(macro["orientation"], macro["orientation"])
        if intended != actual:
            wrong.append("%s is %s, intended %s" % (macro["name"], actual, intended))
    missing = set(floorplan["orientation"]) - {m["name"] for m in macros}
    wrong += ["%s is missing" % name for name in sorted(missing)]
    report.item("macro orientation", not wrong and macros,
                "%d macros as intended, %d not %s" % (len(macros) - len(wrong), len(wrong), "; ".join(wrong[:4])))

    # Check pin sides and the north order
    die = design["die"]
    sides = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        if abs(y - die[3]) < 1.0:
            sides[pin["name"]] = ("north", x)
        elif abs(x - die[0]) < 1.0:
            sides[pin["name"]] = ("west", y)
        elif abs(y - die[1]) < 1.0:
            sides[pin["name"]] = ("south", x)
        else:
            sides[pin["name"]] = ("east", y)
    misplaced = [name for side in ("north", "west") for name in order[side]
                 if sides.get(name, ("none",))[0] != side]
    misplaced += [name for name, (side, _) in sides.items() if name not in order["north"] + order["west"]]
    report.item("pin sides", not misplaced,
                "%d north, %d west, %d on the wrong side or missing %s"
                % (len(order["north"]), len(order["west"]), len(misplaced), " ".join(misplaced[:5])))
    north = [name for name, _ in sorted(((n, s[1]) for n, s in sides.items() if s[0] == "north"), key=lambda p: p[1])]
    first = next((i for i, (a, b) in enumerate(zip(north, order["north"])) if a != b), None)
    in_order = north == order["north"]
    report.item("north pin order", in_order,
                "%d pins west to east as in %s" % (len(north), args.pins) if in_order else
                "position %s holds %s, the order wants %s" % (
                    first, north[first] if first is not None and first < len(north) else "nothing",
                    order["north"][first] if first is not None and first < len(order["north"]) else "nothing"))

    # Check routing layers
    signal_top = max(layer_index(part) for part in re.split(r"[-\s]+", settings["signal_layers"] + " " + settings["clock_layers"]) if part)
    pin_layers = {layer for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    supply_layers = design["special_layers"] | {layer for pin in design["pins"] if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    layers_ok = (signal_top <= layer_index(SIGNAL_TOP) and all(layer_index(layer) <= layer_index(SIGNAL_TOP) for layer in pin_layers)
                 and CHIP_LAYER not in supply_layers)
    report.item("routing layers", layers_ok,
                "signals %s, clocks %s, signal pins on %s, supply wiring on %s"
                % (settings["signal_layers"], settings["clock_layers"], " ".join(sorted(pin_layers)), " ".join(sorted(supply_layers))))

    # Check scan flops and chains
    scan = [c for c in cells if c["master"].startswith("sg13g2_sdf")]
    plain = [c for c in cells if re.match(r"sg13g2_df", c["master"])]
    report.item("scan flops", scan and len(plain) == floorplan["mux_flops"],
                "%d scan flops, %d plain flops, %d glitch-free mux flops expected plain"
                % (len(scan), len(plain), floorplan["mux_flops"]))
    if design["chains"] == 0:
        report.pend("scan chains", "0 chains, not stitched yet: this item is not passed")
    else:
        report.item("scan chains", design["chains"] == SCAN_CHAINS, "%d chains, %d wanted" % (design["chains"], SCAN_CHAINS))

    if report.pending:
        print("not passed, still open: %s" % ", ".join(report.pending))
    if report.failed:
        print("failed: %s" % ", ".join(report.failed))
        print("FLOORPLAN CHECK FAIL")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
