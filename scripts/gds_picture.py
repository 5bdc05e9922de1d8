# Layout picture of the final GDS
#
# Run as: $PYTHON_EXE scripts/gds_picture.py GDS PNG [WIDTH]
# Draws the metal and via layers with the platform's layer properties.

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

gds_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

# Load the layout and the layer colours
view = klay.LayoutView()
view.load_layout(gds_path, 0)
if not os.path.exists(properties):
    sys.exit(f"gds_picture: no layer properties at {properties}")
view.load_layer_props(properties)
view.max_hier()

# Show the drawn routing layers above M1, so that the
# picture reads at a small size. Names read "19 / 0 M1 drawing".
colours = {"M2": 0x4060C0, "M3": 0x40A060, "M4": 0xC04040, "M5": 0xE0A020, "M6": 0x8040B0, "M7": 0x606060}
shown = set(colours)
layers = view.begin_layers()
visible = 0
while not layers.at_end():
    node = layers.current()
    match = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)", node.name or "")
    node.visible = bool(match) and match.group(1).upper() in shown and match.group(2) == "drawing"
    if node.visible:
        colour = colours[match.group(1).upper()]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        visible += 1
    layers.next()
if visible < len(shown):
    sys.exit(f"gds_picture: only {visible} routing layers found in the layer properties")

# Write the picture with the die's aspect
layout = view.cellview(0).layout()
top = view.cellview(0).cell
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.save_image(png_path, width, height)
print(f"gds_picture: wrote {png_path}, {width} x {height} pixels, {visible} layers shown")
