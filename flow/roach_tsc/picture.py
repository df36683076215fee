# Roach-TSC top layout picture

import csv
import sys

import klayout.db as kdb
import klayout.lay as klay

build = sys.argv[1] if len(sys.argv) > 1 else "build/roach_tsc"
source = f"{build}/reports/picture_boxes.tsv"
target = f"{build}/reports/roach_tsc_place.png"
print(f"STAGE picture from {source}")

# Colours of the units, then of the other kinds
unit_colours = [0xE6194B, 0xF58231, 0xFFE119, 0x3CB44B, 0x42D4F4, 0x4363D8,
                0x911EB4, 0xF032E6, 0xBFEF45, 0xFABED4, 0x469990, 0xDCBEFF]
colours = {"die": 0x808080, "channel": 0x404040, "tile": 0x2F4F4F, "sram": 0x6B4226,
           "logic": 0x707070, "pin": 0x00FF00}

# Collect the boxes by kind
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("roach_tsc")
layers = {}
with open(source) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        kind = row["kind"]
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        box = kdb.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        top.shapes(layers[kind]).insert(box)

# Draw macros and channels first, then logic, registers by unit and pins
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
units = sorted(kind for kind in layers if kind.startswith("register:"))
for kind in ["channel", "tile", "sram", "logic"] + units + ["pin", "die"]:
    if kind not in layers:
        continue
    node = klay.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0"
    colour = unit_colours[units.index(kind) % len(unit_colours)] if kind in units else colours[kind]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if kind in ("die", "channel") else 0
    node.name = kind.split(":")[-1]
    view.insert_layer(view.end_layers(), node)
    print(f"PICTURE {node.name}: #{colour:06X}")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 820)
print(f"STAGE picture written to {target}")
