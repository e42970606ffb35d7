"""Guntur-FRC layout picture"""

import json
import sys

import pya

sys.path.insert(0, here)
import floorplan_check

BIN_UM = 25.0
WIDTH_PX = 1200
DENSITY_COLORS = [(0.2, 0x2b4c8c), (0.35, 0x3f9f6f), (0.5, 0xc9c44a), (0.65, 0xe08a2c), (10.0, 0xd02c2c)]

print("reading %s" % def_path, flush=True)
design = floorplan_check.read_def(def_path)
sizes = floorplan_check.read_lef_sizes(lefs.split())
with open(settings) as handle:
    floorplan = json.load(handle)["floorplan"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("guntur_frc")
die_layer = layout.layer(1, 0, "die")
region_layer = layout.layer(2, 0, "regions")
macro_layer = layout.layer(3, 0, "macros")
pin_layer = layout.layer(4, 0, "pins")
density_layers = [layout.layer(10 + i, 0, "density below %.0f%%" % (100 * limit)) for i, (limit, _) in enumerate(DENSITY_COLORS)]


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


# Draw the outline, regions and macros
die = design["die"]
top.shapes(die_layer).insert(box(*die))
for region in floorplan["regions"].values():
    top.shapes(region_layer).insert(box(*region))

# Bin the cell area
columns = int((die[2] - die[0]) / BIN_UM) + 1
rows = int((die[3] - die[1]) / BIN_UM) + 1
bins = [[0.0] * columns for _ in range(rows)]
for component in design["components"]:
    if component["master"] not in sizes or component["status"] == "UNPLACED":
        continue
    width, height = sizes[component["master"]]
    if component["master"].startswith("RM_IHPSG13"):
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        top.shapes(macro_layer).insert(box(component["x"], component["y"], component["x"] + width, component["y"] + height))
        continue
    column = int((component["x"] + width / 2 - die[0]) / BIN_UM)
    row = int((component["y"] + height / 2 - die[1]) / BIN_UM)
    bins[row][column] += width * height

# Draw the density map
for row in range(rows):
    for column in range(columns):
        density = bins[row][column] / (BIN_UM * BIN_UM)
        if density <= 0:
            continue
        index = next(i for i, (limit, _) in enumerate(DENSITY_COLORS) if density < limit)
        x0 = die[0] + column * BIN_UM
        y0 = die[1] + row * BIN_UM
        top.shapes(density_layers[index]).insert(box(x0, y0, x0 + BIN_UM, y0 + BIN_UM))

# Mark the pins
for pin in design["pins"]:
    if pin["location"] and pin["use"] not in ("POWER", "GROUND"):
        x, y = pin["location"]
        top.shapes(pin_layer).insert(box(x - 2, y - 6, x + 2, y + 6) if abs(y - die[3]) < 1 else box(x, y - 2, x + 12, y + 2))

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
styles = {1: (0x000000, 1), 2: (0x555555, 1), 3: (0x8c8c8c, 0), 4: (0x000000, 0)}
styles.update({10 + i: (color, 0) for i, (_, color) in enumerate(DENSITY_COLORS)})
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    color, hollow = styles.get(properties.source_layer, (0x000000, 1))
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_box(box(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
height_px = int(WIDTH_PX * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
view.save_image(out, WIDTH_PX, height_px)
print("wrote %s" % out)
