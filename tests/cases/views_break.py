#!/usr/bin/env python3
"""One hand-off view broken in a copy of the views folder"""

import re
import sys
from pathlib import Path

DESIGN = "guntur_frc"


def pin_group(text, name):
    """Span of a Liberty pin group, braces matched."""
    start = text.index(f'pin("{name}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise ValueError(f"pin {name} is not closed")


def replace_once(text, pattern, replacement, flags=0):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"views_break: '{pattern}' not found")
    return changed


def break_gds(source, target):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    label_layer = layout.find_layer(50, 25)
    shape_layer = layout.find_layer(50, 2)
    label = next(shape for shape in top.shapes(label_layer).each() if shape.text_string == "cap0_data[0]")
    x, y = label.text.x, label.text.y
    box = next(shape for shape in top.shapes(shape_layer).each() if shape.bbox().contains(kdb.Point(x, y)))

    # Move the pin from Metal4 to Metal3, the west edge's layer
    top.shapes(layout.layer(30, 25)).insert(label.text)
    top.shapes(layout.layer(30, 2)).insert(box.bbox())
    top.shapes(label_layer).erase(label)
    top.shapes(shape_layer).erase(box)
    layout.write(str(target))
    return "cap0_data[0] moved from Metal4 to Metal3"


def break_lef(source, target):
    text = source.read_text()
    obstruction = text.index("  OBS")
    tail = replace_once(text[obstruction:], r"    LAYER TopMetal1 ;\n(      RECT [^\n]*\n)+", "")
    target.write_text(text[:obstruction] + tail)
    return "TopMetal1 obstruction dropped"


def break_liberty(source_dir, target):
    # Put the slow corner's clock-to-output of hrdata[0] into the fast view
    fast = (source_dir / f"{DESIGN}_hd_fast.lib").read_text()
    slow = (source_dir / f"{DESIGN}_hd_slow.lib").read_text()
    start, end = pin_group(fast, "hrdata[0]")
    slow_start, slow_end = pin_group(slow, "hrdata[0]")
    target.write_text(fast[:start] + slow[slow_start:slow_end] + fast[end:])
    return "hrdata[0] of the hd fast model given the slow model's clock-to-output"


def break_verilog(source, target):
    text = replace_once(source.read_text(), r"\boutput \[31:0\] hrdata;", "input [31:0] hrdata;")
    target.write_text(text)
    return "hrdata declared as an input"


def break_supply_verilog(source, target):
    text = replace_once(source.read_text(), r",\s*\.VDD\(VDD\)", "")
    target.write_text(text)
    return "one instance's VDD connection removed"


def break_spef(source, target):
    section = None
    changed = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            if stripped.startswith("*") and not stripped[1:2].isdigit():
                section = stripped
            elif section == "*PORTS" and changed is None and stripped.split()[1:2] == ["I"]:
                changed = stripped.split()[0]
                line = line.replace(" I", " O", 1)
            writer.write(line)
    if changed is None:
        sys.exit("views_break: no input port in the SPEF")
    return f"port {changed} made an output"


def break_sdc(source, target):
    text = replace_once(source.read_text(), r"hwdata\*", "hw_data*")
    target.write_text(text)
    return "hwdata* misspelt as hw_data*"


def break_pins(source, target):
    text = source.read_text()
    text = text.replace("north cap0_data[7]\n", "SWAP\n", 1)
    text = replace_once(text, r"north m_axi_rdata\[0\]\n", "north cap0_data[7]\n")
    text = text.replace("SWAP\n", "north m_axi_rdata[0]\n", 1)
    target.write_text(text)
    return "cap0_data[7] and m_axi_rdata[0] swapped"


BREAKS = {
    "gds": (f"{DESIGN}.gds", break_gds),
    "lef": (f"{DESIGN}.lef", break_lef),
    "liberty": (f"{DESIGN}_hd_fast.lib", None),
    "verilog": (f"{DESIGN}.v", break_verilog),
    "supply_verilog": (f"{DESIGN}_supply.v", break_supply_verilog),
    "spef": (f"{DESIGN}_typical.spef", break_spef),
    "sdc": (f"{DESIGN}_hd.sdc", break_sdc),
    "pins": (f"{DESIGN}.pins", break_pins),
}

kind, views, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
if kind not in BREAKS:
    sys.exit(f"views_break: unknown kind {kind}")
name, breaker = BREAKS[kind]
if not (views / name).exists():
    sys.exit(f"views_break: {views / name} does not exist")

# Link every view, then replace the one to break
out.mkdir(parents=True, exist_ok=True)
for path in views.iterdir():
    if path.is_file():
        link = out / path.name
        link.unlink(missing_ok=True)
        link.symlink_to(path.resolve())
target = out / name
target.unlink()
if kind == "liberty":
    change = break_liberty(views, target)
else:
    change = breaker(views / name, target)
print(f"views_break: {kind}: {change}, written to {target}")
