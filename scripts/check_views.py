#!/usr/bin/env python3
# Hand-off view checks

import argparse
import bisect
import fnmatch
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

DESIGN = "guntur_frc"
MODES = ("hd", "sd", "shift")
CORNERS = ("slow", "typical", "fast")
KINDS = ("gds", "lef", "liberty", "verilog", "supply_verilog", "spef", "sdc", "pins")
FILLERS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")

# Planned pin layers, as the floorplan places them
EDGE_LAYERS = {"north": "Metal4", "west": "Metal3"}
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

# GDS layer numbers; pin shapes have datatype 2, labels 25, and the outline is 189/4
GDS_LAYERS = {"Metal3": 30, "Metal4": 50, "TopMetal1": 126}
GDS_BOUNDARY = (189, 4)

# Capacitance of each corner's SPEF against the typical, as the sign-off scales the kit's nominal rules
CAPACITANCE_SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}

# Supply and temperature of the cell Liberty at each corner
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.2, 25.0), "fast": (1.32, -40.0)}

# Arcs held to the block's own timing: (port, direction, clock) in each mode
PROBES = {
    "hd": [("hwdata[0]", "input", "hclk"), ("cap0_data[0]", "input", "cap_hd_clk"),
           ("m_axi_rdata[0]", "input", "core_clk"), ("hrdata[0]", "output", "hclk"),
           ("vo0_data[0]", "output", "vo_hd_clk"), ("m_axi_arvalid", "output", "core_clk")],
    "sd": [("hwdata[0]", "input", "hclk"), ("cap0_data[0]", "input", "cap_sd_clk"),
           ("hrdata[0]", "output", "hclk"), ("vo0_data[0]", "output", "vo_sd_clk")],
    "shift": [("scan_in[0]", "input", "test_clk"), ("hwdata[0]", "input", "test_clk"),
              ("cap0_data[0]", "input", "test_clk"), ("scan_out[0]", "output", "test_clk"),
              ("hrdata[0]", "output", "test_clk"), ("vo0_data[0]", "output", "test_clk")],
}

# A setup or hold constraint of the model is formed from the same arrival times as the block's own check
# and printed to 10 fs, so it must agree within 1 ps. A clock-to-output delay is read from the model's load
# table by linear interpolation, as the top's timer reads it, and the model drives that load from a lumped
# gate model of the output's driver, where the block sees the driver's wire. Both differences stay within a
# few picoseconds at the 20 fF that the constraints set, and 10 ps is allowed.
CONSTRAINT_TOLERANCE_NS = 0.001
OUTPUT_TOLERANCE_NS = 0.010

FACTS = """
read_db {odb}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set channel [open {out} w]
puts $channel "units\\t[$block getDbUnitsPerMicron]"
puts $channel "die\\t[$die xMin]\\t[$die yMin]\\t[$die xMax]\\t[$die yMax]"
foreach layer {{{layers}}} {{
    puts $channel "spacing\\t$layer\\t[[$tech findLayer $layer] getSpacing]"
}}
foreach bterm [$block getBTerms] {{
    puts $channel "port\\t[$bterm getName]\\t[$bterm getIoType]\\t[$bterm getSigType]"
    foreach bpin [$bterm getBPins] {{
        foreach box [$bpin getBoxes] {{
            set corners [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \\t]
            puts $channel "shape\\t[$bterm getName]\\t[[$box getTechLayer] getName]\\t$corners"
        }}
    }}
}}
foreach inst [$block getInsts] {{
    puts $channel "inst\\t[$inst getName]\\t[[$inst getMaster] getName]"
}}
set count 0
foreach net [$block getNets] {{
    if {{![$net isSpecial] && [$net getWire] ne "NULL"}} {{
        incr count
    }}
}}
puts $channel "nets\\t$count"
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        puts $channel "master\\t[$master getName]\\t[join [lmap mterm [$master getMTerms] {{$mterm getName}}] {{ }}]"
    }}
}}
close $channel
puts "facts written"
"""

# The block's own timing. write_timing_model leaves the SDC's derates out of its arcs, so they are set to 1 here.
REFERENCE = """
source {flow_lib}/flow.tcl
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
read_constraints {sdc}
foreach kind {{cell_delay net_delay cell_check}} {{
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late 1.0 -$kind
}}

# Time the whole design before the probes. In the shift mode a first search from one port ran for over half an
# hour, while the same search after a full update takes well under a second.
report_worst_slack -max
report_worst_slack -min

set channel [open {out} w]
foreach {{port direction clock}} {{{probes}}} {{
    foreach edge {{rise fall}} {{
        foreach side {{max min}} {{
            set found {{}}
            if {{$direction eq "input"}} {{
                set ends [find_timing_paths -${{edge}}_from [get_ports $port] -path_delay $side \\
                    -group_path_count 100000 -endpoint_path_count 1]
            }} else {{
                set ends [find_timing_paths -${{edge}}_to [get_ports $port] -path_delay $side \\
                    -group_path_count 100 -endpoint_path_count 100]
            }}
            foreach end $ends {{
                if {{$direction eq "input"}} {{
                    if {{![$end is_check] || [get_name [$end target_clk]] ne $clock}} continue
                    if {{[[$end target_clk_edge] transition] ne "^"}} continue
                    set data [expr {{[$end data_arrival_time] - [[[$end path] start_path] arrival]}}]
                    if {{$side eq "max"}} {{
                        lappend found [expr {{$data - [$end target_clk_delay] + [$end margin]}}]
                    }} else {{
                        lappend found [expr {{[$end target_clk_delay] - $data + [$end margin]}}]
                    }}
                }} else {{
                    if {{[get_name [get_property $end startpoint_clock]] ne $clock}} continue
                    lappend found [$end data_arrival_time]
                }}
            }}
            if {{[llength $found] == 0}} {{
                puts $channel "$port\\t$clock\\t$edge\\t$side\\tnone"
            }} elseif {{$direction eq "output" && $side eq "min"}} {{
                puts $channel "$port\\t$clock\\t$edge\\t$side\\t[expr {{[tcl::mathfunc::min {{*}}$found] * 1e9}}]"
            }} else {{
                puts $channel "$port\\t$clock\\t$edge\\t$side\\t[expr {{[tcl::mathfunc::max {{*}}$found] * 1e9}}]"
            }}
        }}
    }}
}}
close $channel
puts "reference written"
"""


class CannotRun(Exception):
    pass


def say(text):
    print(f"check views: {text}", flush=True)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def signature(paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        real = os.path.realpath(path)
        status = os.stat(real)
        digest.update(f"{real} {status.st_size} {status.st_mtime_ns}\n".encode())
    return digest.hexdigest()


def run_openroad(args, script, log, inputs):
    """Run a script unless its output is newer than every input; return nothing, raise CannotRun."""
    stamp = log.with_suffix(".stamp")
    output = log.with_suffix(".tsv")
    key = signature(inputs, script)
    if output.exists() and stamp.exists() and stamp.read_text() == key:
        say(f"reusing {output}")
        return output
    for path in inputs:
        if not Path(path).exists():
            raise CannotRun(f"{path} does not exist")
    output.unlink(missing_ok=True)
    script_path = log.with_suffix(".tcl")
    script_path.write_text(script)
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script_path)]
    try:
        with open(log, "w") as channel:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad did not finish: {error}")
    if result.returncode != 0 or not output.exists():
        raise CannotRun(f"openroad failed, see {log}")
    stamp.write_text(key)
    return output


class Facts:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.masters = {}
        self.spacing = {}
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            kind = fields[0]
            if kind == "units":
                self.units = int(fields[1])
            elif kind == "die":
                self.die = tuple(int(value) for value in fields[1:5])
            elif kind == "spacing":
                self.spacing[fields[1]] = int(fields[2])
            elif kind == "port":
                self.ports[fields[1]] = {"direction": fields[2], "use": fields[3], "shapes": []}
            elif kind == "shape":
                self.ports[fields[1]]["shapes"].append((fields[2], *(int(value) for value in fields[3:7])))
            elif kind == "inst":
                self.instances[unescape(fields[1])] = fields[2]
            elif kind == "nets":
                self.nets = int(fields[1])
            elif kind == "master":
                self.masters[fields[1]] = set(fields[2].split())
            else:
                raise CannotRun(f"unexpected line in {path}: {line[:80]}")
        self.supplies = {name for name, port in self.ports.items() if port["use"] in ("POWER", "GROUND")}
        self.signals = {name: port for name, port in self.ports.items() if name not in self.supplies}

    def edge(self, name):
        """The edge that a signal port's shapes touch, or None."""
        shapes = self.ports[name]["shapes"]
        if not shapes:
            return None
        left, bottom, right, top = self.die
        if all(shape[4] == top for shape in shapes):
            return "north"
        if all(shape[1] == left for shape in shapes):
            return "west"
        return None


def read_plan(path):
    """Side and order of each port in a pin-order file; raises ValueError on a bad line."""
    order = {"north": [], "west": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in order:
            raise ValueError(f"{path}:{number}: not a 'side name' line: {line}")
        order[fields[0]].append(fields[1])
    return order


def port_placement(facts, plan_sides, failures, view):
    """Compare each signal port's edge and layer with the plan."""
    for name, port in facts.signals.items():
        side = plan_sides.get(name)
        if side is None:
            failures.append(f"{view}: {name} has no side in the pin plan")
            continue
        if facts.edge(name) != side:
            failures.append(f"{view}: {name} is placed off the {side} edge in the database")
        if any(shape[0] != EDGE_LAYERS[side] for shape in port["shapes"]):
            failures.append(f"{view}: {name} is not on {EDGE_LAYERS[side]} in the database")
    for name in facts.supplies:
        if any(shape[0] != SUPPLY_LAYER for shape in facts.ports[name]["shapes"]):
            failures.append(f"{view}: supply {name} is not on {SUPPLY_LAYER} alone in the database")


def expected_shapes(facts, name):
    return sorted(set(facts.ports[name]["shapes"]))


# GDS

def check_gds(path, facts, plan_sides):
    import klayout.db as kdb
    failures = []
    say(f"reading {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise CannotRun(f"{path} could not be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        return [f"top cells are {tops}, not {DESIGN}"]
    top = layout.top_cell()
    scale = facts.units * layout.dbu
    if abs(scale - 1.0) > 1e-9:
        raise CannotRun(f"GDS unit {layout.dbu} um against {facts.units} database units per um")

    # Outline
    boundary = layout.find_layer(*GDS_BOUNDARY)
    boxes = [shape.bbox() for shape in top.shapes(boundary).each()] if boundary is not None else []
    outline = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    if outline != [facts.die]:
        failures.append(f"outline {outline} differs from the die {facts.die}")

    # Pin shapes and labels by layer
    shapes = {}
    labels = {}
    for layer, number in GDS_LAYERS.items():
        index = layout.find_layer(number, 2)
        shapes[layer] = set()
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                shapes[layer].add((box.left, box.bottom, box.right, box.top))
        index = layout.find_layer(number, 25)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((layer, shape.text.x, shape.text.y))
    for name in facts.ports:
        for layer, x0, y0, x1, y1 in expected_shapes(facts, name):
            if (x0, y0, x1, y1) not in shapes.get(layer, set()):
                failures.append(f"{name}: no {layer} pin shape at {(x0, y0, x1, y1)}")
        placed = labels.get(name, [])
        if not any(any(layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in facts.ports[name]["shapes"]) for layer, x, y in placed):
            failures.append(f"{name}: no label on one of its pin shapes (labels {placed[:2]})")
    for name, placed in labels.items():
        if name not in facts.ports:
            failures.append(f"label {name} names no port")
    port_placement(facts, plan_sides, failures, "GDS")

    # Instances of the database's masters; the vias are cells of the GDS too
    masters = set(facts.instances.values())
    count = sum(1 for instance in top.each_inst() if instance.cell.name in masters)
    if count != len(facts.instances):
        failures.append(f"{count} instances in the top cell against {len(facts.instances)} in the database")
    say(f"GDS: {len(labels)} port labels, {count} instances")
    return failures


# LEF

def read_lef(path, units):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for raw in path.read_text().splitlines():
        tokens = raw.replace(";", " ; ").split()
        if not tokens:
            continue
        word = tokens[0]
        if word == "MACRO":
            macro["name"] = tokens[1]
        elif word == "SIZE":
            macro["size"] = (round(float(tokens[1]) * units), round(float(tokens[3]) * units))
        elif word == "CLASS" and section is None:
            macro["class"] = tokens[1]
        elif word == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][tokens[1]] = pin
            section = "pin"
        elif word == "OBS":
            section = "obs"
        elif word == "DIRECTION" and section == "pin":
            pin["direction"] = tokens[1]
        elif word == "USE" and section == "pin":
            pin["use"] = tokens[1]
        elif word == "LAYER":
            layer = tokens[1]
        elif word == "RECT":
            box = tuple(round(float(value) * units) for value in tokens[1:5])
            if section == "pin":
                pin["shapes"].append((layer, *box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                raise CannotRun(f"{path}: RECT outside a pin or obstruction: {raw.strip()}")
        elif word == "END" and len(tokens) > 1 and section == "pin" and tokens[1] in macro["pins"]:
            section = None
        elif word == "END" and len(tokens) == 1 and section == "obs":
            section = None
    return macro


def uncovered(outline, rects):
    """One point of the outline that no rectangle covers, or None."""
    left, bottom, right, top = outline
    xs = sorted({left, right} | {min(max(x, left), right) for rect in rects for x in (rect[0], rect[2])})
    for x0, x1 in zip(xs, xs[1:]):
        if x0 == x1:
            continue
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= x0 and rect[2] >= x1)
        y = bottom
        for y0, y1 in spans:
            if y0 > y:
                break
            y = max(y, y1)
        if y < top:
            return ((x0 + x1) / 2, y)
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(path, facts, plan_sides):
    failures = []
    say(f"reading {path}")
    macro = read_lef(path, facts.units)
    left, bottom, right, top = facts.die
    if macro.get("name") != DESIGN or macro.get("class") != "BLOCK":
        failures.append(f"macro {macro.get('name')} of class {macro.get('class')}, not a BLOCK named {DESIGN}")
    if macro.get("size") != (right - left, top - bottom):
        failures.append(f"size {macro.get('size')} differs from the die {(right - left, top - bottom)}")

    # Pins
    for name in sorted(set(macro["pins"]) - set(facts.ports)):
        failures.append(f"pin {name} is no port of the database")
    for name, port in facts.ports.items():
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
            continue
        if pin["direction"] != port["direction"]:
            failures.append(f"{name}: direction {pin['direction']} against {port['direction']}")
        if name in facts.supplies and pin["use"] != port["use"]:
            failures.append(f"{name}: use {pin['use']} against {port['use']}")
        if sorted(set(pin["shapes"])) != expected_shapes(facts, name):
            failures.append(f"{name}: shapes {pin['shapes'][:2]} differ from the database")
        if name in facts.supplies and any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"]):
            failures.append(f"{name}: supply shapes off {SUPPLY_LAYER}")
        if name in facts.signals:
            side = plan_sides.get(name)
            if side and any(shape[0] != EDGE_LAYERS[side] for shape in pin["shapes"]):
                failures.append(f"{name}: not on {EDGE_LAYERS[side]}, the {side} edge's layer")
    port_placement(facts, plan_sides, failures, "LEF")

    # Obstructions
    for layer in OBSTRUCTED:
        rects = macro["obstructions"].get(layer, [])
        if not rects:
            failures.append(f"no obstruction on {layer}")
            continue
        space = facts.spacing[layer]
        pins = [shape[1:] for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        clear = [(x0 - space, y0 - space, x1 + space, y1 + space) for x0, y0, x1, y1 in pins]
        spot = uncovered(facts.die, rects + clear)
        if spot:
            failures.append(f"{layer}: the obstruction leaves ({spot[0] / facts.units:.3f}, "
                            f"{spot[1] / facts.units:.3f}) um open away from any pin")
        blocked = sum(1 for pin in pins if any(overlaps(pin, rect) for rect in rects))
        if blocked:
            failures.append(f"{layer}: the obstruction covers {blocked} pin shapes")
        say(f"LEF: {layer} obstructed by {len(rects)} rectangles, {len(pins)} pin shapes")
    return failures


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def read_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position])
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")
        position += 1
        return group

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise ValueError("no library group")
        position = 2
        name = tokens[position]
        position += 3
        return parse_group("library", [name])
    except (IndexError, ValueError) as error:
        raise CannotRun(f"{path} could not be parsed: {error}")


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(table, templates, point):
    """Interpolate a Liberty table linearly at point, a dict from template variable to value."""
    values = numbers(table.attributes["values"])
    if table.args == ["scalar"]:
        return values[0]
    template = templates[table.args[0]]
    axes = []
    for axis in ("1", "2"):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
        axes.append((numbers(index), point.get(variable, 0.0)))

    def along(axis, at):
        spot = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
        return spot, (at - axis[spot]) / (axis[spot + 1] - axis[spot])

    if len(axes) == 1:
        spot, fraction = along(*axes[0])
        return values[spot] + fraction * (values[spot + 1] - values[spot])
    (first, at_first), (second, at_second) = axes
    row, row_fraction = along(first, at_first)
    column, column_fraction = along(second, at_second)
    width = len(second)

    def value(i, j):
        return values[i * width + j]

    low = value(row, column) + column_fraction * (value(row, column + 1) - value(row, column))
    high = value(row + 1, column) + column_fraction * (value(row + 1, column + 1) - value(row + 1, column))
    return low + row_fraction * (high - low)


def sdc_clocks(path):
    """Clock name to port for every create_clock of an SDC."""
    clocks = {}
    for match in re.finditer(r"create_clock\s+-name\s+(\S+).*?\[get_ports\s+(\S+?)\]", path.read_text()):
        clocks[match.group(1)] = match.group(2)
    return clocks


def sdc_load(path):
    match = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", path.read_text(), re.M)
    if not match:
        raise CannotRun(f"{path} sets no load on all outputs")
    return float(match.group(1))


def check_liberty(path, mode, corner, facts, reference, constraints):
    failures = []
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    voltage, temperature = CORNER_CONDITIONS[corner]
    if abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) > 1e-6 or \
            abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
        failures.append(f"conditions {library.attributes.get('nom_voltage')} V, "
                        f"{library.attributes.get('nom_temperature')} C, not the {corner} corner's")
    cells = library.find("cell", DESIGN)
    if len(cells) != 1:
        return failures + [f"no cell {DESIGN}"]
    cell = cells[0]

    # Ports and bus bits
    widths = {group.args[0]: int(group.attributes["bit_width"]) for group in library.find("type")}
    pins = {group.args[0]: group for group in cell.find("pin")}
    for bus in cell.find("bus"):
        bits = bus.find("pin")
        width = widths.get(bus.attributes.get("bus_type"))
        if width != len(bits):
            failures.append(f"bus {bus.args[0]} has {len(bits)} bits against a width of {width}")
        for bit in bits:
            pins[bit.args[0]] = bit
    for name in sorted(set(pins) - set(facts.signals)):
        failures.append(f"pin {name} is no signal port of the database")
    supplies = {group.args[0]: group for group in cell.find("pg_pin")}
    voltages = {values[0] for values in library.complex.get("voltage_map", [])}
    types = {"POWER": "primary_power", "GROUND": "primary_ground"}
    for name in sorted(set(supplies) ^ facts.supplies):
        failures.append(f"supply {name} is not a supply pin in both the model and the database")
    for name in facts.supplies & set(supplies):
        group = supplies[name]
        if group.attributes.get("pg_type") != types[facts.ports[name]["use"]] or \
                group.attributes.get("voltage_name") not in voltages:
            failures.append(f"supply {name}: type {group.attributes.get('pg_type')} and voltage "
                            f"{group.attributes.get('voltage_name')} do not match a {facts.ports[name]['use']} pin")
    for name, port in facts.signals.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
        elif pin.attributes.get("direction", "").upper() != port["direction"]:
            failures.append(f"{name}: direction {pin.attributes.get('direction')} against {port['direction']}")
    for clock, port in sdc_clocks(constraints).items():
        pin = pins.get(port)
        if pin is None or pin.attributes.get("clock") != "true":
            failures.append(f"clock {clock} has no clock pin {port}")

    # Arcs against the block's own timing
    load = sdc_load(constraints)
    for port, direction, clock in PROBES[mode]:
        pin = pins.get(port)
        if pin is None:
            continue
        arcs = {group.attributes.get("timing_type"): group for group in pin.find("timing")
                if group.attributes.get("related_pin") == clock}
        if direction == "input":
            for side, kind in (("max", "setup_rising"), ("min", "hold_rising")):
                arc = arcs.get(kind)
                if arc is None:
                    failures.append(f"{port}: no {kind} arc to {clock}")
                    continue
                for edge in ("rise", "fall"):
                    expected = reference.get((port, clock, edge, side))
                    table = arc.find(f"{edge}_constraint")
                    if expected is None or not table:
                        failures.append(f"{port}: {kind} {edge} to {clock} has no model value or no block timing")
                        continue
                    model = lookup(table[0], templates, {})
                    verdict = abs(model - expected) <= CONSTRAINT_TOLERANCE_NS
                    say(f"{path.name}: {port} {kind} {edge} to {clock}: model {model:.5f} ns, "
                        f"block {expected:.5f} ns, {'agree' if verdict else 'DIFFER'}")
                    if not verdict:
                        failures.append(f"{port}: {kind} {edge} {model:.5f} ns against {expected:.5f} ns "
                                        "from the block")
        else:
            arc = arcs.get("rising_edge")
            if arc is None:
                failures.append(f"{port}: no clock-to-output arc from {clock}")
                continue
            capacitance = float(pin.attributes.get("capacitance", "0"))
            for edge in ("rise", "fall"):
                latest = reference.get((port, clock, edge, "max"))
                earliest = reference.get((port, clock, edge, "min"))
                table = arc.find(f"cell_{edge}")
                if latest is None or not table:
                    failures.append(f"{port}: clock-to-output {edge} from {clock} has no model value "
                                    "or no block timing")
                    continue
                model = lookup(table[0], templates, {"total_output_net_capacitance": capacitance + load})
                verdict = abs(model - latest) <= OUTPUT_TOLERANCE_NS
                say(f"{path.name}: {port} {edge} from {clock} at {capacitance + load:.4f} pF: model {model:.5f} ns, "
                    f"block latest {latest:.5f} ns, {'agree' if verdict else 'DIFFER'}; block earliest "
                    f"{earliest:.5f} ns, which the model does not carry")
                if not verdict:
                    failures.append(f"{port}: clock-to-output {edge} {model:.5f} ns against {latest:.5f} ns "
                                    "from the block")
    return failures


# Verilog

def check_verilog(path, facts, supply):
    failures = []
    say(f"reading {path}")
    text = path.read_text()
    header = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    if not header:
        return [f"no module {DESIGN}"]
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
            if not match:
                raise CannotRun(f"{path}: unparsed declaration: {statement[:80]}")
            name = unescape(match.group(4).lstrip("\\"))
            if match.group(2) is None:
                ports[name] = word.upper()
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = word.upper()
        elif word in ("wire", "assign", "supply0", "supply1"):
            continue
        else:
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if not match:
                raise CannotRun(f"{path}: unparsed statement: {statement[:80]}")
            instances[match.group(2).lstrip("\\")] = (match.group(1), match.group(3))

    # Ports
    expected = {name: port["direction"] for name, port in facts.ports.items()
                if supply or name not in facts.supplies}
    for name in sorted(set(ports) - set(expected)):
        failures.append(f"port {name} is not expected")
    for name, direction in expected.items():
        if name not in ports:
            failures.append(f"port {name} is missing")
        elif ports[name] != direction:
            failures.append(f"{name}: {ports[name]} against {direction}")

    # Instances, fill cells left out
    cells = {name: master for name, master in facts.instances.items() if master not in FILLERS}
    missing = set(cells) - set(instances)
    extra = set(instances) - set(cells)
    if missing or extra:
        failures.append(f"{len(missing)} instances missing ({sorted(missing)[:3]}), {len(extra)} not in the database "
                        f"({sorted(extra)[:3]})")
    wrong = [name for name, (master, _) in instances.items() if name in cells and cells[name] != master]
    if wrong:
        failures.append(f"{len(wrong)} instances of another master ({wrong[:3]})")

    # Supply connections
    if supply:
        unpowered = [name for name, (master, connections) in instances.items()
                     if not (re.search(r"\(\s*VDD\s*\)", connections) and re.search(r"\(\s*VSS\s*\)", connections))]
        if unpowered:
            failures.append(f"{len(unpowered)} instances without VDD and VSS ({unpowered[:3]})")
    say(f"{path.name}: {len(ports)} port bits, {len(instances)} instances")
    return failures


# SPEF

def check_spef(path, facts):
    failures = []
    say(f"reading {path}")
    names = {}
    ports = {}
    design = None
    unit = None
    nets = 0
    total = 0.0
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
                section = None
                continue
            if section is None and nets:
                continue
            stripped = line.strip()
            if stripped.startswith("*DESIGN "):
                design = stripped.split(None, 1)[1].strip('"')
            elif stripped.startswith("*C_UNIT "):
                fields = stripped.split()
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif stripped == "*NAME_MAP":
                section = "names"
            elif stripped == "*PORTS":
                section = "ports"
            elif stripped.startswith("*") and not stripped[1:2].isdigit() and section in ("names", "ports"):
                section = "other"
            elif section == "names" and stripped:
                index, name = stripped.split(None, 1)
                names[index] = unescape(name)
            elif section == "ports" and stripped:
                fields = stripped.split()
                ports[names.get(fields[0], unescape(fields[0]))] = fields[1]
    if design != DESIGN:
        failures.append(f"design {design}, not {DESIGN}")
    letters = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    for name in sorted(set(ports) - set(facts.signals)):
        failures.append(f"port {name} is no signal port of the database")
    for name, port in facts.signals.items():
        if name not in ports:
            failures.append(f"port {name} is missing")
        elif ports[name] != letters[port["direction"]]:
            failures.append(f"{name}: {ports[name]} against {port['direction']}")
    if nets != facts.nets:
        failures.append(f"{nets} nets against {facts.nets} routed signal nets in the database")
    if unit is None:
        raise CannotRun(f"{path} has no capacitance unit")
    say(f"{path.name}: {len(ports)} ports, {nets} nets, {total * unit:.3f} pF in all")
    return failures, total * unit


# SDC

MARKER = "# The mode file follows unchanged."


def glob_match(pattern, names):
    pattern = re.sub(r"\\(.)", r"[\1]", pattern)
    return [name for name in names if fnmatch.fnmatchcase(name, pattern)]


def check_sdc(path, facts, constraints):
    failures = []
    text = path.read_text()
    source = constraints.read_text()
    head, found, body = text.partition(MARKER + "\n\n")
    if not found:
        return [f"no header ending in '{MARKER}'"]
    if any(line and not line.startswith("#") for line in head.splitlines()):
        failures.append("the header holds more than comments")
    if body != source:
        changed = next((number for number, (a, b) in enumerate(zip(body.splitlines(), source.splitlines()), 1)
                        if a != b), None)
        failures.append(f"differs from {constraints} (first at line {changed} of the mode file)")

    # Queries against the database
    created = set(re.findall(r"create_clock\s+-name\s+(\S+)", body))
    count = 0
    for query, argument in re.findall(r"\[(get_ports|get_pins|get_clocks)\s+([^\]]*)\]", body):
        words = shlex.split(argument.replace("{", " ").replace("}", " "))
        direction = None
        if "-filter" in words:
            at = words.index("-filter")
            match = re.fullmatch(r"direction\s*==\s*(\w+)", words[at + 1])
            if not match:
                raise CannotRun(f"{path}: filter not understood: {words[at + 1]}")
            direction = match.group(1).upper()
            del words[at:at + 2]
        for pattern in words:
            count += 1
            if pattern.startswith("$"):
                continue
            if query == "get_ports":
                matched = [name for name in glob_match(pattern, facts.ports)
                           if direction is None or facts.ports[name]["direction"] == direction]
                if not matched:
                    failures.append(f"get_ports {pattern} matches no port of the database")
            elif query == "get_pins":
                instance, _, pin = pattern.rpartition("/")
                instances = glob_match(instance, facts.instances) if re.search(r"[*?]", instance) else [instance]
                if not any(pin in facts.masters.get(facts.instances.get(name), set()) for name in instances):
                    failures.append(f"get_pins {pattern} matches no pin of the database")
            elif pattern not in created:
                failures.append(f"get_clocks {pattern} names no clock of this file")
    for clock, port in sdc_clocks(constraints).items():
        if facts.ports.get(port, {}).get("direction") != "INPUT":
            failures.append(f"clock {clock} is created on {port}, which is no input")
    say(f"{path.name}: {count} object queries")
    return failures


# Pin order

def check_pins(path, facts, plan):
    failures = []
    try:
        order = read_plan(path)
    except ValueError as error:
        return [str(error)]
    listed = order["north"] + order["west"]
    duplicates = sorted({name for name in listed if listed.count(name) > 1})
    if duplicates:
        failures.append(f"listed more than once: {duplicates[:5]}")
    for name in sorted(set(listed) - set(facts.signals)):
        failures.append(f"{name} is no signal port of the database")
    for name in sorted(set(facts.signals) - set(listed)):
        failures.append(f"port {name} is not listed")
    for side in ("north", "west"):
        for name in order[side]:
            if name in facts.signals and facts.edge(name) != side:
                failures.append(f"{name} is listed {side} but placed on the {facts.edge(name)} edge")
    placed_north = sorted((name for name in facts.signals if facts.edge(name) == "north"),
                          key=lambda name: facts.ports[name]["shapes"][0][1])
    placed_west = sorted((name for name in facts.signals if facts.edge(name) == "west"),
                         key=lambda name: -facts.ports[name]["shapes"][0][4])
    if order["north"] != placed_north:
        failures.append("north order differs from the placed pins, west to east")
    if order["west"] != placed_west:
        failures.append("west order differs from the placed pins, north to south")
    if order["north"] != plan["north"]:
        spot = next((i for i, (a, b) in enumerate(zip(order["north"], plan["north"])) if a != b), None)
        failures.append(f"north order differs from the frozen order (first at position {spot})")
    if set(order["west"]) != set(plan["west"]):
        failures.append("west pins differ from the plan's")
    elif order["west"] != plan["west"]:
        say("note: the west order differs from the plan's listing")
    say(f"{path.name}: {len(order['north'])} north, {len(order['west'])} west")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off views to the finished database")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, required=True, help="folder of the mode SDC files")
    parser.add_argument("--pin-plan", type=Path, required=True, help="the pin-order file that the floorplan reads")
    parser.add_argument("--nominal-spef", type=Path, required=True, help="the flow's own extraction, unscaled")
    parser.add_argument("--lef", type=Path, help="abstract to check in place of the folder's")
    parser.add_argument("--only", help="comma-separated view kinds: " + ", ".join(KINDS))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    for corner in CORNERS:
        parser.add_argument(f"--liberty-{corner}", required=True, help="cell and SRAM Liberty of the corner")
    args = parser.parse_args()

    kinds = args.only.split(",") if args.only else list(KINDS)
    unknown = set(kinds) - set(KINDS)
    if unknown:
        print(f"check views: unknown kinds {sorted(unknown)}")
        return 2
    args.work.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        plan = read_plan(args.pin_plan)
        plan_sides = {name: side for side, names in plan.items() for name in names}
        say(f"reading the database {args.odb}")
        facts_path = run_openroad(args, FACTS.format(odb=args.odb.resolve(), out=(args.work / "facts.tsv").resolve(),
                                                     layers=" ".join(OBSTRUCTED)),
                                  args.work / "facts.log", [args.odb])
        facts = Facts(facts_path)
        say(f"database: {len(facts.signals)} signal ports, {len(facts.supplies)} supplies, "
            f"{len(facts.instances)} instances, {facts.nets} nets")

        view = args.views / DESIGN
        for kind in kinds:
            say(f"checking {kind}")
            failures = []
            if kind == "gds":
                failures = check_gds(view.with_suffix(".gds"), facts, plan_sides)
            elif kind == "lef":
                failures = check_lef(args.lef or view.with_suffix(".lef"), facts, plan_sides)
            elif kind == "verilog":
                failures = check_verilog(view.with_suffix(".v"), facts, supply=False)
            elif kind == "supply_verilog":
                failures = check_verilog(args.views / f"{DESIGN}_supply.v", facts, supply=True)
            elif kind == "pins":
                failures = check_pins(view.with_suffix(".pins"), facts, plan)
            elif kind == "spef":
                totals = {}
                for corner in CORNERS:
                    found, totals[corner] = check_spef(args.views / f"{DESIGN}_{corner}.spef", facts)
                    failures += [f"{corner}: {text}" for text in found]
                _, nominal = check_spef(args.nominal_spef, facts)
                if abs(totals["typical"] / nominal - 1.0) > 0.002:
                    failures.append(f"typical: capacitance {totals['typical'] / nominal:.4f} times the flow's own "
                                    f"extraction {args.nominal_spef}")
                for corner in CORNERS:
                    ratio = totals[corner] / totals["typical"]
                    say(f"{corner} capacitance {ratio:.4f} times the typical, planned {CAPACITANCE_SCALE[corner]}")
                    if abs(ratio - CAPACITANCE_SCALE[corner]) > 0.002:
                        failures.append(f"{corner}: capacitance {ratio:.4f} times the typical, "
                                        f"not {CAPACITANCE_SCALE[corner]}")
            elif kind == "sdc":
                for mode in MODES:
                    failures += [f"{mode}: {text}" for text in
                                 check_sdc(args.views / f"{DESIGN}_{mode}.sdc", facts,
                                           args.constraints / f"{DESIGN}_{mode}.sdc")]
            elif kind == "liberty":
                for mode in MODES:
                    constraints = args.constraints / f"{DESIGN}_{mode}.sdc"
                    sdc = args.work / f"{DESIGN}_{mode}_model.sdc"
                    lines = constraints.read_text().splitlines(keepends=True)
                    sdc.write_text("".join(line for line in lines if not line.startswith("set_driving_cell")))
                    for corner in CORNERS:
                        libs = getattr(args, f"liberty_{corner}").split()
                        spef = args.views / f"{DESIGN}_{corner}.spef"
                        say(f"timing the block in {mode} at the {corner} corner")
                        probes = " ".join(f"{{{port}}} {direction} {clock}" for port, direction, clock in PROBES[mode])
                        script = REFERENCE.format(flow_lib=Path("flow/lib").resolve(), libs=" ".join(libs),
                                                  odb=args.odb.resolve(), spef=spef.resolve(), sdc=sdc.resolve(),
                                                  probes=probes,
                                                  out=(args.work / f"reference_{mode}_{corner}.tsv").resolve())
                        output = run_openroad(args, script, args.work / f"reference_{mode}_{corner}.log",
                                              [args.odb, spef, constraints, *libs])
                        reference = {}
                        for line in output.read_text().splitlines():
                            port, clock, edge, side, value = line.split("\t")
                            if value != "none":
                                reference[(port, clock, edge, side)] = float(value)
                        model = args.views / f"{DESIGN}_{mode}_{corner}.lib"
                        if not model.exists():
                            raise CannotRun(f"{model} does not exist")
                        failures += [f"{mode} {corner}: {text}" for text in
                                     check_liberty(model, mode, corner, facts, reference, constraints)]
            results[kind] = failures
            for text in failures[:20]:
                say(f"{kind}: {text}")
            if len(failures) > 20:
                say(f"{kind}: {len(failures) - 20} more")
            print(f"{'PASS' if not failures else 'FAIL'} views {kind}: {len(failures)} faults", flush=True)
    except (CannotRun, OSError) as error:
        print(f"check views: could not run: {error}")
        print("FAIL views: could not run")
        return 2
    passed = sum(1 for failures in results.values() if not failures)
    print(f"views: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
