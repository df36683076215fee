# Roach-TSC top floorplan check

import re
import sys

import odb

placed_path = sys.argv[1] if len(sys.argv) > 1 else "build/roach_tsc/5_place.odb"
floorplan_path = placed_path.replace("5_place.odb", "3_floorplan.odb")
setup_path = "flow/roach_tsc/setup.tcl"
place_path = "flow/roach_tsc/place.tcl"

target_utilization = 52.0
utilization_margin = 2.0
max_channel = 12.0
sram_halo = 2.0
failures = []


def check(condition, message):
    print(f"CHECK {'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def index_of(inst):
    found = re.search(r"\[(\d+)\\?\]", inst.getName())
    return int(found.group(1)) if found else None


def utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    return 100.0 * used / (core.dx() * core.dy())


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else None


print(f"Checking {placed_path}")
db, block = read_block(placed_path)
die = block.getDieArea()
core = block.getCoreArea()

# Check the utilization at the start and after placement
floorplan_db, floorplan_block = read_block(floorplan_path)
for label, source in (("floorplan", floorplan_block), ("placed", block)):
    value = utilization(source)
    check(abs(value - target_utilization) <= utilization_margin,
          f"{label} utilization {value:.1f}% within {target_utilization:.0f} +- {utilization_margin:.0f}%")

# Check the outline
ratio = die.dx() / die.dy()
check(1.8 <= ratio <= 2.2, f"outline {microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um is about 2:1 ({ratio:.2f})")

# Check the tiles: sixteen, R0, two rows of eight in lane order
tiles = {}
srams = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name == "farrow_tile":
        tiles[index_of(inst)] = inst
    elif inst.getMaster().isBlock():
        srams[index_of(inst)] = inst
check(sorted(tiles) == list(range(16)), f"16 tiles with lanes 0 to 15 (found {sorted(tiles)})")
check(all(tile.getOrient() == "R0" for tile in tiles.values()), "every tile is placed R0")
check(all(tile.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for tile in tiles.values()), "every tile is fixed")
columns = sorted({tile.getBBox().xMin() for tile in tiles.values()})
rows = sorted({tile.getBBox().yMin() for tile in tiles.values()})
check(len(columns) == 8 and len(rows) == 2, f"tiles stand in {len(columns)} columns and {len(rows)} rows")
if len(columns) == 8 and len(rows) == 2:
    for lane, tile in sorted(tiles.items()):
        column = columns.index(tile.getBBox().xMin())
        row = rows.index(tile.getBBox().yMin())
        expected_row = 1 if lane % 2 == 0 else 0
        if column != lane // 2 or row != expected_row:
            check(False, f"lane {lane} stands in column {column}, {'top' if row else 'bottom'} row")
    check(True, "column c holds lane 2c in the top row and lane 2c+1 in the bottom row")

    # Check the channels
    width = next(iter(tiles.values())).getBBox().getDX()
    height = next(iter(tiles.values())).getBBox().getDY()
    gaps = [microns(block, right - left - width) for left, right in zip(columns, columns[1:])]
    central = microns(block, rows[1] - rows[0] - height)
    check(all(0 < gap <= max_channel for gap in gaps), f"channels between columns {min(gaps):.3f} to {max(gaps):.3f} um, at most {max_channel:.0f}")
    check(0 < central <= max_channel, f"central channel {central:.3f} um, at most {max_channel:.0f}")

    # Check that blockages keep top logic out of every channel
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    top_row = rows[1]
    bottom_top = rows[0] + height

    def covered(x0, y0, x1, y1):
        return any(box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1 for box in blockages)

    for left, right in zip(columns, columns[1:]):
        check(covered(left + width, rows[0], right, top_row + height),
              f"channel at x = {microns(block, left + width):.1f} um is blocked for placement")
    check(covered(columns[0], bottom_top, columns[-1] + width, top_row), "central channel is blocked for placement")
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_WELLTAP" or re.match(r"(BUF|INV)", master.getName()):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if any(b.xMin() < x < b.xMax() and b.yMin() < y < b.yMax() for b in blockages):
            inside.append(inst.getName())
    check(not inside, f"no logic or register in a channel, buffers aside ({len(inside)} found) {inside[:3]}")

# Check the SRAMs: eight, in two columns of four with their pins facing each other
check(sorted(srams) == list(range(8)), f"8 SRAMs with banks 0 to 7 (found {sorted(srams)})")
sram_columns = sorted({sram.getBBox().xMin() for sram in srams.values()})
check(len(sram_columns) == 2 and all(sum(1 for s in srams.values() if s.getBBox().xMin() == x) == 4 for x in sram_columns),
      "SRAMs stand in two columns of four")
if len(sram_columns) == 2:
    middle = (sram_columns[0] + sram_columns[1] + next(iter(srams.values())).getBBox().getDX()) / 2
    for bank, sram in sorted(srams.items()):
        box = sram.getBBox()
        pin_x = []
        for iterm in sram.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            shape = iterm.getBBox()
            pin_x.append((shape.xMin() + shape.xMax()) / 2)
        pins_west = sum(pin_x) / len(pin_x) < (box.xMin() + box.xMax()) / 2
        facing = (pins_west and box.xMin() > middle) or (not pins_west and box.xMax() < middle)
        check(facing, f"SRAM {bank} ({sram.getOrient()}) has its pins on the {'west' if pins_west else 'east'} edge, facing the logic between the columns")

    # Check the halos: no row within 2 um of an SRAM
    halo = int(sram_halo * block.getDbUnitsPerMicron()) - 1
    near = 0
    for row in block.getRows():
        row_box = row.getBBox()
        for sram in srams.values():
            box = sram.getBBox()
            if (row_box.xMin() < box.xMax() + halo and row_box.xMax() > box.xMin() - halo and
                    row_box.yMin() < box.yMax() + halo and row_box.yMax() > box.yMin() - halo):
                near += 1
    check(near == 0, f"no row within {sram_halo:.0f} um of an SRAM ({near} found)")

# Check the pins' edges and lane order
edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if box.yMax() >= die.yMax():
            edge = "north"
        elif box.yMin() <= die.yMin():
            edge = "south"
        elif box.xMin() <= die.xMin():
            edge = "west"
        else:
            edge = "east"
        edges[bterm.getName()] = (edge, x, y)
wrong = []
for name, (edge, x, y) in edges.items():
    if name.startswith("sample_"):
        expected = "north"
    elif name.startswith("dac_data"):
        expected = "south"
    else:
        expected = "west"
    if edge != expected:
        wrong.append(f"{name} on the {edge} edge")
check(not wrong, f"every pin on its edge {wrong[:5]}")
clock_edge, clock_x, clock_y = edges.get("dac_clk", ("none", 0, 0))
west_low = min(y for edge, x, y in edges.values() if edge == "west")
check(clock_edge == "west" and clock_y == west_low and microns(block, clock_y - die.yMin()) < 10,
      f"dac_clk at the southwest corner ({microns(block, clock_x):.1f}, {microns(block, clock_y):.1f}) um")
if len(columns) == 8:
    width = next(iter(tiles.values())).getBBox().getDX()
    misplaced = []
    for bus in ("sample_data", "dac_data"):
        previous = None
        for bit in range(192):
            name = f"{bus}[{bit}]"
            if name not in edges:
                misplaced.append(name)
                continue
            x = edges[name][1]
            column = columns[bit // 24]
            if not (column <= x <= column + width) or (previous is not None and x <= previous):
                misplaced.append(name)
            previous = x
    check(not misplaced, f"sample_data and dac_data in lane order over their columns {misplaced[:5]}")

# Check the routing layers in the flow settings and the layout
with open(setup_path) as source:
    settings = source.read()
found = re.search(r"set top_max_routing_layer (M\d)", settings)
check(found is not None and layer_number(found.group(1)) <= 7, f"flow's top signal routing layer is {found.group(1) if found else 'unset'}, at most M7")
with open(place_path) as source:
    check("set_routing_layers -signal ${top_min_routing_layer}-${top_max_routing_layer}" in source.read(),
          "placement routes signals within the top routing layers")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes() if layer_number(box.getTechLayer().getName()) > 7]
check(not high_pins, f"no signal pin above M7 {high_pins[:5]}")
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for box in net.getWire().getGeometry() if hasattr(net.getWire(), "getGeometry") else []:
        if box.getTechLayer() is not None and layer_number(box.getTechLayer().getName()) > 7:
            high_wires.append(net.getName())
check(not high_wires, f"no signal wire above M7 {high_wires[:5]}")

# Check the power straps on M8 and M9
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = set()
    for swire in net.getSWires() if net else []:
        for wire in swire.getWires():
            if not wire.isVia():
                layers.add(wire.getTechLayer().getName())
    check({"M8", "M9"} <= layers, f"{net_name} has straps on M8 and M9 ({sorted(layers)})")
    supply_pins = set()
    bterm = block.findBTerm(net_name)
    for pin in bterm.getBPins() if bterm else []:
        for box in pin.getBoxes():
            supply_pins.add(box.getTechLayer().getName())
    check(supply_pins == {"M9"}, f"{net_name} pins are on M9 ({sorted(supply_pins)})")

if failures:
    print(f"CHECK floorplan: {len(failures)} failed")
    sys.exit(1)
print("CHECK floorplan: all passed")
