# Farrow tile floorplan and scan check

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Hold the placed tile to its floorplan and scan targets.")
parser.add_argument("--build", default="build/farrow_tile")
parser.add_argument("--target-utilization", type=float, default=0.58)
parser.add_argument("--utilization-tolerance", type=float, default=0.02)
parser.add_argument("--aspect", type=float, default=2.0, help="height over width")
parser.add_argument("--aspect-tolerance", type=float, default=0.1)
parser.add_argument("--top-layer", default="M5")
parser.add_argument("--settings", nargs="+", default=["flow/common/platform.tcl", "flow/farrow_tile/settings.tcl"])
args = parser.parse_args()

failures = []


def check(passed, text):
    print(f"CHECK {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def layer_number(name):
    match = re.fullmatch(r"M([0-9]+)", name)
    return int(match.group(1)) if match else 99


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Read the flow settings
settings = {}
for path in args.settings:
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
print(f"CHECK reading settings from {', '.join(args.settings)}")
max_layer = settings.get("max_routing_layer", "missing")
check(layer_number(max_layer) <= layer_number(args.top_layer),
      f"signal routing ends at {max_layer}, at most {args.top_layer}")
for key in ("pin_layer_horizontal", "pin_layer_vertical"):
    value = settings.get(key, "missing")
    check(layer_number(value) <= layer_number(args.top_layer), f"{key} is {value}, at most {args.top_layer}")

# Utilization and outline at the floorplan
print(f"CHECK reading {args.build}/3_floorplan.odb")
floorplan = load(f"{args.build}/3_floorplan.odb")
dbu = floorplan.getDbUnitsPerMicron()
core = floorplan.getCoreArea()
die = floorplan.getDieArea()
core_area = core.dx() * core.dy() / dbu / dbu
cell_area = sum(area_um2(floorplan, inst.getMaster()) for inst in floorplan.getInsts())
utilization = cell_area / core_area
check(abs(utilization - args.target_utilization) <= args.utilization_tolerance,
      f"floorplan utilization {100 * utilization:.1f}%, target {100 * args.target_utilization:.0f}% "
      f"+-{100 * args.utilization_tolerance:.0f}")
aspect = die.dy() / die.dx()
check(abs(aspect - args.aspect) <= args.aspect_tolerance * args.aspect,
      f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, height over width {aspect:.2f}, target {args.aspect:.1f}")

# Placed design
print(f"CHECK reading {args.build}/5_place.odb")
block = load(f"{args.build}/5_place.odb")
die = block.getDieArea()


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def bus_bit(name):
    match = re.fullmatch(r"(.*)\[([0-9]+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Pins on their edges and layers
edges = {"north": [], "south": [], "west": [], "east": [], "none": []}
off_layer = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = pin_boxes(bterm)
    if not boxes:
        edges["none"].append(name)
        continue
    box = boxes[0]
    if box.getTechLayer().getName() not in ("M4", "M5"):
        off_layer.append(name)
    if box.yMax() == die.yMax():
        edges["north"].append(bterm)
    elif box.yMin() == die.yMin():
        edges["south"].append(bterm)
    elif box.xMin() == die.xMin():
        edges["west"].append(bterm)
    elif box.xMax() == die.xMax():
        edges["east"].append(bterm)
    else:
        edges["none"].append(name)
check(not edges["none"], f"every signal pin on the outline, off it: {edges['none'] or 'none'}")
check(not off_layer, f"every signal pin on M4 or M5, elsewhere: {off_layer or 'none'}")

misplaced = []
for edge in ("north", "south", "west", "east"):
    for bterm in edges[edge]:
        name = bterm.getName()
        if name == "dac_clk":
            wanted = "west"
        elif bterm.getIoType() == "INPUT":
            wanted = "north"
        else:
            wanted = "south"
        if edge != wanted:
            misplaced.append(f"{name} on {edge}")
inputs = sum(1 for b in edges["north"] if b.getIoType() == "INPUT")
outputs = sum(1 for b in edges["south"] if b.getIoType() == "OUTPUT")
check(not misplaced, f"inputs north ({inputs}), outputs south ({outputs}), clock west; misplaced: {misplaced or 'none'}")
clock = block.findBTerm("dac_clk")
if clock is not None and pin_boxes(clock):
    box = pin_boxes(clock)[0]
    middle = (box.yMin() + box.yMax()) / 2
    check(abs(middle - die.yCenter()) <= 0.05 * die.dy(),
          f"dac_clk at {middle / dbu:.2f} um, middle of the west edge at {die.yCenter() / dbu:.2f} um")


def ordered_west_to_east(bterms, bus):
    bits = sorted((bus_bit(b.getName())[1], pin_boxes(b)[0].xMin()) for b in bterms if bus_bit(b.getName())[0] == bus)
    return len(bits) > 0 and all(a[1] < b[1] for a, b in zip(bits, bits[1:])), len(bits)


ordered, count = ordered_west_to_east(edges["north"], "sample_in")
check(ordered, f"sample_in, {count} bits, in tap and bit order from west to east")
ordered, count = ordered_west_to_east(edges["south"], "sample_out")
check(ordered, f"sample_out, {count} bits, bit 0 to the west")

# Supply pins on the top layer only
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = set()
    if net is not None:
        for bterm in net.getBTerms():
            layers.update(box.getTechLayer().getName() for box in pin_boxes(bterm))
    check(layers == {args.top_layer}, f"{net_name} pins on {', '.join(sorted(layers)) or 'nothing'}, expected {args.top_layer}")
    if net is not None:
        grid_layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                grid_layers.add(box.getTechLayer().getName())
        check(all(layer_number(layer) <= layer_number(args.top_layer) for layer in grid_layers),
              f"{net_name} grid on {', '.join(sorted(grid_layers))}, nothing above {args.top_layer}")

# Every cell on both supplies
floating = [inst.getName() for inst in block.getInsts()
            for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check(not floating, f"every supply pin connected, {len(floating)} open{': ' + ', '.join(floating[:3]) if floating else ''}")

# Every flop a scan flop, chained from scan_in to scan_out
flops = []
plain = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or master.getName().startswith("ICG"):
        continue
    if master.getName().startswith("SDFH"):
        flops.append(inst)
    else:
        plain.append(inst.getName())
check(not plain, f"every flop is a scan flop ({len(flops)} SDFH, {len(plain)} others)")

def scan_inputs(net, depth=0):
    """SI pins on a net, looking through buffers that repair put in the chain."""
    found = []
    for iterm in net.getITerms():
        name = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SI":
            found.append(iterm)
        elif name.startswith("BUF") and iterm.getMTerm().getName() == "A" and depth < 8:
            output = iterm.getInst().findITerm("Y").getNet()
            if output is not None:
                found += scan_inputs(output, depth + 1)
    return found


visited = set()
net = block.findBTerm("scan_in").getNet()
while net is not None:
    following = [iterm for iterm in scan_inputs(net) if iterm.getInst().getName() not in visited]
    if len(following) != 1:
        break
    inst = following[0].getInst()
    visited.add(inst.getName())
    net = inst.findITerm("QN").getNet()
end_reached = False
if net is not None:
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "A":
            output = iterm.getInst().findITerm("Y").getNet()
            end_reached |= output is not None and any(b.getName() == "scan_out" for b in output.getBTerms())
    end_reached |= any(b.getName() == "scan_out" for b in net.getBTerms())
check(len(visited) == len(flops) and end_reached,
      f"scan chain from scan_in through {len(visited)} of {len(flops)} flops, "
      f"{'reaching' if end_reached else 'not reaching'} scan_out")

if failures:
    print(f"CHECK FAIL: {len(failures)} checks failed")
    sys.exit(1)
print("CHECK PASS: floorplan, pins, supply and scan targets met")
