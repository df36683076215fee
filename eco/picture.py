# ECO region picture

import csv
import sys

import klayout.db as kdb
import klayout.lay as klay

source, target = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
change = sys.argv[4] if len(sys.argv) > 4 else "lane_hold"
registers = {"lane_hold": "mask registers", "phase_step": "phase step registers"}[change]
print(f"PICTURE reading {source}")

# Pick fill and frame colours, in drawing order
background = 0x101010
styles = {
    "macro": (0x303848, 0x5A6478),
    "cell": (None, 0x404040),
    "wire:M1": (0xA0A0A0, 0xA0A0A0),
    "wire:M2": (0x2E9E46, 0x2E9E46),
    "wire:M3": (0x2E9CB8, 0x2E9CB8),
    "wire:M4": (0xB02AA8, 0xB02AA8),
    "wire:M5": (0xC06A28, 0xC06A28),
    "wire:M6": (0xC8C8C8, 0xC8C8C8),
    "wire:M7": (0x98C038, 0x98C038),
    "new": (0xFF2A2A, 0xFFA0A0),
    "register": (0x4A90FF, 0xC0DCFF),
    "clock": (0xFFD21E, 0xFFF4B0),
    "frame": (None, 0x909090),
    "label": (0xD0D0D0, 0xD0D0D0),
}
cell_labels = [
    ("macro", "macros"),
    ("cell", "old cells"),
    ("new", "patch logic, hold buffers"),
    ("register", registers),
    ("clock", "clock gate, clock pads"),
]

# Load the boxes by kind
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"{change}_region")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
counts = dict.fromkeys(styles, 0)
window = None
with open(source) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        box = kdb.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if row["kind"] == "window":
            window = box
            continue
        top.shapes(layers[row["kind"]]).insert(box)
        counts[row["kind"]] += 1
if window is None:
    sys.exit(f"PICTURE no window in {source}")
top.shapes(layers["frame"]).insert(window)
wire_kinds = [kind for kind in styles if kind.startswith("wire:") and counts[kind]]
print(f"PICTURE {counts['cell']} old cells, {counts['new'] + counts['register'] + counts['clock']} new cells, "
      f"{sum(counts[kind] for kind in wire_kinds)} wire segments")

# Size the text to the window, so that it keeps its pixel size
generator = kdb.TextGenerator.default_generator()
text_height = window.width() / 50
magnification = text_height / generator.dheight()
gap = text_height

# Pick a round scale bar length
scale = max(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length <= max(1, window.width() / 4))


def add_text(text, x, y):
    region = generator.text(text, layout.dbu, magnification)
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    top.shapes(layers["label"]).insert(region)
    return region.bbox().width() * layout.dbu


def text_width(text):
    return generator.text(text, layout.dbu, magnification).bbox().width() * layout.dbu


# Flow the legend items from left to right under the window
def add_legend_row(items, y):
    x = window.left
    for kind, text in items:
        swatch = {"": 0, "scale": scale}.get(kind, 2 * text_height if kind.startswith("wire:") else text_height)
        needed = swatch + (gap / 2 if swatch else 0) + text_width(text)
        if x > window.left and x + needed > window.right:
            x = window.left
            y -= 2 * text_height
        middle = y + text_height / 2
        if kind == "scale" or kind.startswith("wire:"):
            thickness = text_height / (3 if kind == "scale" else 4)
            swatch_box = kdb.DBox(x, middle - thickness / 2, x + swatch, middle + thickness / 2)
            top.shapes(layers["label" if kind == "scale" else kind]).insert(swatch_box)
        elif kind:
            top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + swatch, y + swatch))
        x += swatch + (gap / 2 if swatch else 0)
        x += add_text(text, x, y) + 2 * gap
    return y - 2 * text_height


wire_labels = [("", "rerouted wires")] + [(kind, kind[5:]) for kind in wire_kinds]
y = add_legend_row([(kind, text) for kind, text in cell_labels if counts[kind]], window.bottom - 2 * text_height)
add_legend_row(wire_labels + [("scale", f"{scale} um")], y)

# Title the picture
add_text(f"{change.replace('_', ' ')} ECO region at ({window.left:.1f}, {window.bottom:.1f}) um", window.left, window.top + text_height)

# Stack the layers, last drawn on top
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame) in styles.items():
    if not counts[kind] and kind not in ("frame", "label"):
        continue
    node = klay.LayerPropertiesNode()
    node.source = layout.get_info(layers[kind]).to_s()
    node.frame_color = frame
    if fill is None:
        # Pattern 1 is klayout's hollow fill, which leaves the outline only.
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", f"#{background:06X}")
view.set_config("grid-visible", "false")
view.max_hier()

# Fit the window and legend into the picture
extent = top.dbbox().enlarged(text_height, text_height)
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image(target, width, height)
print(f"PICTURE {target} written, {width} x {height} pixels")
