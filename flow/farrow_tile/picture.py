# Farrow tile layout picture

import csv
import sys

import klayout.db as kdb
import klayout.lay as klay

build = sys.argv[1] if len(sys.argv) > 1 else "build/farrow_tile"
source = f"{build}/reports/picture_boxes.tsv"
target = f"{build}/reports/farrow_tile_place.png"
print(f"STAGE picture from {source}")

# Colours of the pipeline banks, north to south, then the other kinds
bank_colours = [0xE6194B, 0xF58231, 0xFFE119, 0x3CB44B, 0x42D4F4,
                0x4363D8, 0x911EB4, 0xF032E6, 0xA9A9A9, 0xFFFFFF]
colours = {"die": 0x808080, "logic": 0x505050, "tap": 0x202020, "register": 0x9A6324,
           "strap": 0x303060, "pin": 0x00FF00}

# Collect the boxes by kind
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("farrow_tile")
layers = {}
order = []
with open(source) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        kind = row["kind"]
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
            order.append(kind)
        box = kdb.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        top.shapes(layers[kind]).insert(box)

# Draw the logic first and the banks and pins on top
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
banks = sorted(kind for kind in order if kind.startswith("bank:"))
drawn = [kind for kind in ("logic", "tap", "register", "strap") if kind in layers] + banks + ["pin", "die"]
for kind in drawn:
    if kind not in layers:
        continue
    node = klay.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0"
    node.source_layer = layout.get_info(layers[kind]).layer
    node.source_datatype = 0
    colour = bank_colours[banks.index(kind) % len(bank_colours)] if kind in banks else colours[kind]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if kind == "die" else 0
    node.name = kind.split(":")[-1]
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(target, 500, 980)
print(f"STAGE picture written to {target}")
