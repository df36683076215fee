# Overview picture
#
# Usage: klayout -b -r overview_picture.py -rd gds=FILE -rd out=FILE.png -rd width=PIXELS
#        [-rd tile=CELL] [-rd sram_lef=FILE]

import os
import re

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(globals().get("width", "800"))
tile_name = globals().get("tile", "farrow_tile")
sram_lef = globals().get("sram_lef", os.path.join(platform_dir, "lef", "fakeram_256x64.lef"))

# Pick the colours
# M1 and M2 stay hidden: their supply rails cover the whole core and would hide the channels.
background = 0x101010
metal_colours = {30: 0x283040, 40: 0x283040, 50: 0x283040, 60: 0x283040, 70: 0x283040}
supply_colours = {80: 0x383838, 90: 0x383838}
tile_colours = (0x3070d0, 0x90c0ff)
sram_colours = (0xf0a020, 0xffe0a0)
logic_colours = (0x30c050, 0x30c050)
skipped_prefixes = ("DECAP", "FILLER", "TAPCELL", "VIA")

# Load the layout
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821
view.set_config("background-color", f"#{background:06x}")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.active_cellview().layout()
top = view.active_cellview().cell
view.zoom_fit()

# Read the SRAM size from its abstract
# The merged GDS holds the SRAM as an empty cell, so its instances have no box.
with open(sram_lef) as lef:
    lef_text = lef.read()
sram_name = re.search(r"^\s*MACRO\s+(\S+)\s*$", lef_text, re.M).group(1)
sram_size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef_text, re.M)
sram_box = pya.DBox(0, 0, float(sram_size.group(1)), float(sram_size.group(2))).to_itype(layout.dbu)

# Draw the instance outlines on layers of their own
tile_layer = layout.layer(pya.LayerInfo("overview tile"))
sram_layer = layout.layer(pya.LayerInfo("overview sram"))
logic_layer = layout.layer(pya.LayerInfo("overview logic"))
counts = {"tile": 0, "sram": 0, "logic": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name == tile_name:
        top.shapes(tile_layer).insert(instance.bbox())
        counts["tile"] += 1
    elif name == sram_name:
        top.shapes(sram_layer).insert(sram_box.transformed(instance.cplx_trans))
        counts["sram"] += 1
    elif not name.upper().startswith(skipped_prefixes):
        top.shapes(logic_layer).insert(instance.bbox())
        counts["logic"] += 1
print(f"PICTURE {counts['tile']} tiles, {counts['sram']} SRAMs, {counts['logic']} logic cells")

# Stack the layers, last drawn on top
def add_layer(source, fill_colour, frame_colour, pattern):
    properties = pya.LayerPropertiesNode()
    if isinstance(source, int):
        properties.source_layer_index = source
    else:
        properties.source = source
    properties.fill_color = fill_colour
    properties.frame_color = frame_colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
for number, colour in metal_colours.items():
    add_layer(f"{number}/0", colour, colour, 0)
for number, colour in supply_colours.items():
    add_layer(f"{number}/0", colour, colour, 1)
add_layer(logic_layer, *logic_colours, 0)
add_layer(tile_layer, *tile_colours, 0)
add_layer(sram_layer, *sram_colours, 0)

# Show the top's own shapes only
view.min_hier_levels = 0
view.max_hier_levels = 1

# Size the picture to the die's aspect
box = top.bbox()
height = max(1, int(width * box.height() / max(1, box.width())))
view.save_image(out, width, height)  # noqa: F821
print(f"PICTURE {out} written, {width} x {height} pixels")  # noqa: F821
