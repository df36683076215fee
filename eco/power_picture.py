# Power recovery picture

import argparse
import csv
import re
import sys
import time
from collections import Counter
from pathlib import Path

master_pattern = re.compile(r"^(.+)_ASAP7_75t_([A-Z]+)$")
physical_types = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
physical_names = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
table_columns = ["instance", "released", "recovered"]

# Fill and frame colours, in drawing order
background = 0x101010
styles = {
    "cell": (0x333333, 0x333333),
    "tile": (0x2F4F4F, 0x6A9494),
    "sram": (0x6B4226, 0xA87A5A),
    "macro": (0x404858, 0x7A8496),
    "threshold": (0x3C8CFF, 0x3C8CFF),
    "resized": (0xFF4A3A, 0xFF4A3A),
    "pad": (0xFFD21E, 0xFFD21E),
    "die": (None, 0x909090),
    "label": (0xD8D8D8, 0xD8D8D8),
}
legend_labels = [
    ("resized", "resized"),
    ("threshold", "threshold voltage only"),
    ("pad", "clock pads"),
    ("cell", "unchanged cells"),
    ("tile", "tiles"),
    ("sram", "SRAMs"),
    ("macro", "other macros"),
]
sized_kinds = {"resized", "threshold"}
text_pixels = 13
marker_pixels = {"resized": 1, "threshold": 1, "pad": 3}


# Stop with a message
def fail(message):
    sys.exit(f"PICTURE error: {message}")


# Tell the kind of one change
# A change of the cell name before the ASAP7 suffix is a new drive, as in
# eco/power_sizing.tcl, whether or not the threshold voltage changed too.
def change_kind(instance, released, recovered):
    if instance.startswith("clock_pad_"):
        return "pad"
    old, new = master_pattern.match(released), master_pattern.match(recovered)
    if old.group(1) != new.group(1):
        return "resized"
    return "threshold"


# Read the change tables
def read_table(path, changes):
    if not Path(path).is_file():
        fail(f"table {path} does not exist")
    try:
        with open(path, newline="") as channel:
            rows = list(csv.reader(channel, delimiter="\t", quoting=csv.QUOTE_NONE))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"table {path} cannot be read: {error}")
    if not rows or rows[0] != table_columns:
        fail(f"table {path} does not begin with the header {' '.join(table_columns)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not all(row):
            fail(f"table {path} line {number} does not hold an instance and two masters")
        instance, released, recovered = row
        for master in (released, recovered):
            if not master_pattern.match(master):
                fail(f"table {path} line {number} names {master}, which is no ASAP7 cell")
        if released == recovered:
            fail(f"table {path} line {number} keeps {instance} as {released}")
        if instance in changes:
            fail(f"table {path} line {number} lists {instance} again, first seen in {changes[instance][0]}")
        changes[instance] = (path, recovered, change_kind(*row))
    print(f"PICTURE {len(rows) - 1} changed cells in {path}")


# Name the kind of a macro
def macro_kind(master_name):
    if master_name == "farrow_tile":
        return "tile"
    if master_name.startswith("fakeram"):
        return "sram"
    return "macro"


# Write the box table
def write_boxes(arguments):
    import odb

    if not Path(arguments.database).is_file():
        fail(f"database {arguments.database} does not exist")
    changes = {}
    for path in arguments.tables:
        read_table(path, changes)

    # Read the database
    print(f"PICTURE reading {arguments.database}")
    start = time.monotonic()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{arguments.database} holds no block")
    block = chip.getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()
    print(f"PICTURE read block {block.getName()} in {time.monotonic() - start:.0f} s")

    def microns(rect):
        return (rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)

    # Check that every changed cell is placed here
    missing = [name for name in changes if block.findInst(name) is None]
    if missing:
        fail(f"{arguments.database} lacks {len(missing)} of the {len(changes)} listed instances, "
             f"first {missing[0]} from {changes[missing[0]][0]}")
    stale = [name for name, (_, recovered, _) in changes.items()
             if block.findInst(name).getMaster().getName() != recovered]
    if stale:
        name = stale[0]
        print(f"PICTURE warning: {len(stale)} changed cells have another master in the database, "
              f"first {name} is {block.findInst(name).getMaster().getName()}, not {changes[name][1]}")

    # Sort the instances by kind
    rows = [("die", microns(block.getDieArea()))]
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if name in changes:
            kind = changes[name][2]
        elif master.isBlock():
            kind = macro_kind(master.getName())
        elif master.getType() in physical_types or physical_names.match(master.getName()):
            continue
        else:
            kind = "cell"
        rows.append((kind, microns(inst.getBBox())))
    counts = Counter(kind for kind, _ in rows)
    print(f"PICTURE {counts['resized']} resized, {counts['threshold']} threshold voltage only, "
          f"{counts['pad']} clock pads, {counts['cell']} unchanged cells, "
          f"{counts['tile'] + counts['sram'] + counts['macro']} macros")

    # Write the table
    with open(arguments.target, "w") as channel:
        channel.write("kind\tx0\ty0\tx1\ty1\n")
        for kind, box in rows:
            channel.write(kind + "".join(f"\t{value:.3f}" for value in box) + "\n")
    print(f"PICTURE {len(rows)} boxes written to {arguments.target}")


# Draw the box table
def draw(arguments):
    import klayout.db as kdb
    import klayout.lay as klay

    # Load the boxes by kind
    if not Path(arguments.source).is_file():
        fail(f"box table {arguments.source} does not exist")
    if arguments.width < 200:
        fail(f"a picture {arguments.width} pixels wide has no room for the legend")
    print(f"PICTURE reading {arguments.source}")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("power_recovery")
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(styles)}
    boxes = {kind: [] for kind in styles}
    with open(arguments.source, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["kind", "x0", "y0", "x1", "y1"]:
            fail(f"{arguments.source} is not a box table of eco/power_picture.py boxes")
        for number, row in enumerate(reader, start=2):
            if row["kind"] not in boxes or row["kind"] == "label":
                fail(f"{arguments.source} line {number} has the unknown kind {row['kind']}")
            try:
                boxes[row["kind"]].append(kdb.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1"))))
            except (TypeError, ValueError):
                fail(f"{arguments.source} line {number} does not hold four coordinates")
    if len(boxes["die"]) != 1:
        fail(f"{arguments.source} has {len(boxes['die'])} die boxes, not one")
    die = boxes["die"][0]
    counts = {kind: len(shapes) for kind, shapes in boxes.items()}
    print(f"PICTURE {counts['resized'] + counts['threshold'] + counts['pad']} changed cells, "
          f"{counts['cell']} unchanged, {counts['tile'] + counts['sram'] + counts['macro']} macros")

    # Size text and margins in pixels
    # The die spans the picture less a margin of one text height either side.
    pixel = die.width() / (arguments.width - 2 * text_pixels)
    text_height = text_pixels * pixel
    gap = text_height
    generator = kdb.TextGenerator.default_generator()
    magnification = text_height / generator.dheight()

    # Grow the changed cells to a visible marker
    # A cell is a fraction of a pixel on the top. Sized cells grow to one
    # pixel only, since larger markers of the last kind drawn would hide the
    # other kind where the logic is dense; the few clock pads grow further.
    for kind, shapes in boxes.items():
        smallest = marker_pixels.get(kind, 0) * pixel
        for box in shapes:
            if smallest:
                centre = box.center()
                half_width = max(box.width(), smallest) / 2
                half_height = max(box.height(), smallest) / 2
                box = kdb.DBox(centre.x - half_width, centre.y - half_height,
                               centre.x + half_width, centre.y + half_height)
            top.shapes(layers[kind]).insert(box)

    def text_width(text):
        return generator.text(text, layout.dbu, magnification).bbox().width() * layout.dbu

    def add_text(text, x, y):
        region = generator.text(text, layout.dbu, magnification)
        region.move(round(x / layout.dbu), round(y / layout.dbu))
        top.shapes(layers["label"]).insert(region)
        return region.bbox().width() * layout.dbu

    # Pick a round scale bar length
    scale = max(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length <= max(1, die.width() / 4))

    # Flow the legend under the die
    x, y = die.left, die.bottom - 2 * text_height
    items = [(kind, f"{text} {counts[kind]}") for kind, text in legend_labels
             if counts[kind] or kind in sized_kinds]
    for kind, text in items + [("scale", f"{scale} um")]:
        swatch = scale if kind == "scale" else text_height
        needed = swatch + gap / 2 + text_width(text)
        if x > die.left and x + needed > die.right:
            x = die.left
            y -= 1.8 * text_height
        if kind == "scale":
            middle = y + text_height / 2
            bar = kdb.DBox(x, middle - text_height / 6, x + swatch, middle + text_height / 6)
            top.shapes(layers["label"]).insert(bar)
        else:
            top.shapes(layers[kind]).insert(kdb.DBox(x, y, x + swatch, y + swatch))
        x += swatch + gap / 2
        x += add_text(text, x, y) + 2 * gap

    # Title the picture, broken into lines that fit the die width
    lines = [""]
    for word in arguments.title.split():
        candidate = f"{lines[-1]} {word}".strip()
        if lines[-1] and text_width(candidate) > die.width():
            lines.append(word)
        else:
            lines[-1] = candidate
    for number, line in enumerate(reversed(lines)):
        add_text(line, die.left, die.top + text_height * (1 + 1.8 * number))

    # Stack the layers, last drawn on top
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (fill, frame) in styles.items():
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

    # Fit the die, title and legend into the picture
    content = top.dbbox()
    extent = kdb.DBox(die.left - text_height, content.bottom - text_height,
                      die.right + text_height, content.top + text_height)
    height = round(arguments.width * extent.height() / extent.width())
    view.zoom_box(extent)
    view.save_image(arguments.target, arguments.width, height)
    print(f"PICTURE {arguments.target} written, {arguments.width} x {height} pixels")


# Run one step
parser = argparse.ArgumentParser(prog="power_picture.py",
                                 description="picture of the cells changed by power recovery")
steps = parser.add_subparsers(dest="step", required=True)
boxes_step = steps.add_parser("boxes", help="write the box table, under openroad -python")
boxes_step.add_argument("database")
boxes_step.add_argument("target")
boxes_step.add_argument("tables", nargs="+")
draw_step = steps.add_parser("draw", help="draw the box table, under the klayout python")
draw_step.add_argument("source")
draw_step.add_argument("target")
draw_step.add_argument("--title", required=True)
draw_step.add_argument("--width", type=int, default=800)
arguments = parser.parse_args(sys.argv[1:])
if arguments.step == "boxes":
    write_boxes(arguments)
else:
    draw(arguments)
