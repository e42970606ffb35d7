"""Guntur-FRC routed layout picture

Run with klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd out=FILE.png [-rd width=PIXELS]
"""

import pya

# Layers drawn, by GDS layer and datatype, with their colours
LAYERS = [
    ("Metal2", 10, 0, 0x3070c0),
    ("Metal3", 30, 0, 0x40a060),
    ("Metal4", 50, 0, 0xc0a030),
    ("Metal5", 67, 0, 0xc05050),
    ("TopMetal1", 126, 0, 0x808080),
]

width_px = int(globals().get("width", "1200"))

# Load the layout
print("reading %s" % gds, flush=True)
view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Show the routing layers, thinly filled
for name, layer, datatype, colour in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layer, datatype)
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name == "TopMetal1" else 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

# Draw the die outline from the top cell's box
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(out, width_px, height_px)
print("wrote %s, %d x %d pixels" % (out, width_px, height_px), flush=True)
