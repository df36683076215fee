# ECO region boxes

import re
import sys
from collections import Counter

import odb

database_path, net_list, target = sys.argv[1:4]
change = sys.argv[4] if len(sys.argv) > 4 else "lane_hold"
margin = 15.0
changes = {
    "lane_hold": [
        ("register", re.compile(r"lms_hold\\?\[")),
        ("clock", re.compile(r"sequencer\.hold_gate\.gate$|clock_pad_lane_hold")),
        ("new", re.compile(r"lane_hold_")),
    ],
    "phase_step": [
        ("register", re.compile(r"capture\.phase_step\\?\[")),
        ("new", re.compile(r"phase_step_")),
    ],
}
new_kinds = changes[change]
routing_layers = {f"M{number}" for number in range(1, 8)}
skipped_types = {"CORE_SPACER", "CORE_WELLTAP"}


def new_kind(name):
    for kind, pattern in new_kinds:
        if pattern.match(name):
            return kind
    return None


def overlap(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


# Read the database
print(f"PICTURE reading {database_path}")
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()


def microns(rect):
    return (rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)


# Find the new cells
instances = list(block.getInsts())
new_cells = [(new_kind(inst.getName()), microns(inst.getBBox())) for inst in instances if new_kind(inst.getName())]
if not new_cells:
    sys.exit(f"PICTURE no {change} cells in {database_path}")
counts = Counter(kind for kind, _ in new_cells)
print(f"PICTURE {len(new_cells)} new cells: {counts['new']} logic and hold buffers, "
      f"{counts['register']} registers, {counts['clock']} clock gate and pads")

# Frame their bounding box, clipped to the die
die = microns(block.getDieArea())
window = (
    max(die[0], min(box[0] for _, box in new_cells) - margin),
    max(die[1], min(box[1] for _, box in new_cells) - margin),
    min(die[2], max(box[2] for _, box in new_cells) + margin),
    min(die[3], max(box[3] for _, box in new_cells) + margin),
)
print(f"PICTURE window {window[0]:.1f} {window[1]:.1f} {window[2]:.1f} {window[3]:.1f} um")
rows = [("window", window)] + new_cells

# Collect the old cells and macros in the window
old_counts = Counter()
for inst in instances:
    master = inst.getMaster()
    if new_kind(inst.getName()) or master.getType() in skipped_types:
        continue
    box = overlap(microns(inst.getBBox()), window)
    if box:
        kind = "macro" if master.isBlock() else "cell"
        rows.append((kind, box))
        old_counts[kind] += 1
print(f"PICTURE {old_counts['cell']} old cells and {old_counts['macro']} macros in the window")

# Collect the rerouted wires
with open(net_list) as channel:
    net_names = [line.strip() for line in channel if line.strip()]
missing = [name for name in net_names if block.findNet(name) is None]
if missing:
    print(f"PICTURE {len(missing)} rerouted nets are not in the database, first {missing[0]}")
segments = Counter()
for name in net_names:
    net = block.findNet(name)
    wire = net.getWire() if net else None
    if wire is None:
        continue

    # Take the path segments only, skipping vias and patches
    # Read each shape before the next call, because the iterator reuses it.
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            box = overlap(microns(shape.getBox()), window) if layer in routing_layers else None
            if box:
                rows.append((f"wire:{layer}", box))
                segments[layer] += 1
by_layer = ", ".join(f"{layer} {segments[layer]}" for layer in sorted(segments))
print(f"PICTURE {len(net_names)} rerouted nets, {sum(segments.values())} segments in the window ({by_layer})")

# Write the table
with open(target, "w") as channel:
    channel.write("kind\tx0\ty0\tx1\ty1\n")
    for kind, box in rows:
        channel.write(kind + "".join(f"\t{value:.3f}" for value in box) + "\n")
print(f"PICTURE {len(rows)} boxes written to {target}")
