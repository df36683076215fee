# Power breakdown of a sign-off run

import argparse
import collections
import json
import math
import re
import sys
import time
import tomllib
from pathlib import Path

STARTED = time.monotonic()


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"[{time.monotonic() - STARTED:6.1f} s] {message}", file=sys.stderr, flush=True)


def some(names, count=8):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_tsv(path, columns):
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    if missing := [column for column in columns if column not in header]:
        fail(f"{path} has no column {', '.join(missing)}")
    places = [header.index(column) for column in columns]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[places[0]]:
            fail(f"{path} line {number} does not parse: {line[:100]!r}")
        name = fields[places[0]].replace("\\", "")
        if name in rows:
            fail(f"{path} line {number} repeats the instance {name}")
        rows[name] = [fields[place] for place in places[1:]]
    return rows


def watts(text, path, name):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{path}: {name} has no number of watts ({text!r})")
    return value


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no file {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    if missing := [name for name in names if not isinstance(figures.get(name), (int, float))]:
        fail(f"{path} has no figure {', '.join(missing)}")
    return report, figures


def format_table(title, rows, counted):
    with_ss = leakage_ss is not None
    lines = [title, f"  {'':38} {counted:>10} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}"
             + (f" {'SS leak':>10}" if with_ss else ""),
             f"  {'':38} {'':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'mW':>10} {'%':>7}" + (f" {'mW':>10}" if with_ss else "")]
    whole = sum(row[2][3] for row in rows) or 1.0
    for name, count, power, ss in rows:
        lines.append(f"  {name:38} {count:>10} {power[0]:10.3f} {power[1]:10.3f} {power[2]:10.4f} {power[3]:10.3f} {100 * power[3] / whole:7.2f}"
                     + (f" {ss:10.4f}" if with_ss else ""))
    total = [sum(row[2][index] for row in rows) for index in range(4)]
    counts = sum(row[1] for row in rows) if isinstance(rows[0][1], int) else ""
    lines.append(f"  {'sum':38} {counts:>10} {total[0]:10.3f} {total[1]:10.3f} {total[2]:10.4f} {total[3]:10.3f}"
                 + (f" {'':7} {sum(row[3] for row in rows):10.4f}" if with_ss else ""))
    return lines, total, sum(row[3] for row in rows)


parser = argparse.ArgumentParser(description="Break a sign-off run's power down by group and unit.")
parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
parser.add_argument("--level", required=True, choices=("tile", "top"))
parser.add_argument("--tile-run", type=Path, help="the tile's sign-off run (top only)")
parser.add_argument("--leakage", type=Path, help="per-instance leakage at SS 100 C, written by leakage.tcl")
parser.add_argument("--tile-leakage", type=Path, help="the tile's own leakage at SS 100 C (top only)")
parser.add_argument("--limits", type=Path, default=Path(__file__).resolve().parents[2] / "signoff" / "roach_tsc.limits.toml",
                    help="the top's sign-off limits, for the power added to each SRAM")
parser.add_argument("--out", type=Path, help="report file, printed as well")
parser.add_argument("--max-own-mw", type=float, help="top only: fail when the top's own logic is over this")
parser.add_argument("--max-power-mw", type=float, help="fail when the level's power_mw is over this")
arguments = parser.parse_args()
top = arguments.level == "top"
if top and arguments.tile_run is None:
    fail("--level top needs --tile-run")
if not top and (arguments.tile_run or arguments.tile_leakage or arguments.max_own_mw is not None):
    fail("--tile-run, --tile-leakage and --max-own-mw belong to --level top")
if arguments.tile_leakage and not arguments.leakage:
    fail("--tile-leakage needs --leakage")
run = arguments.run

# Read sign-off's figures
progress(f"reading {run / 'report.json'}")
report, figures = read_figures(run)

# Read the instance table
table_path = run / "power" / "instances.tsv"
progress(f"reading {table_path}")
table = {name: (row[0], [watts(text, table_path, name) for text in row[1:]])
         for name, row in read_tsv(table_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]).items()}

# Read the macros' pin directions
# Take them from the Liberty that sign-off left beside its power run, since the netlist does not state them.
macros = {}
for path in sorted((run / "power").glob("macro*.lib")):
    cell = group = None
    for line in path.read_text().splitlines():
        if match := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
            cell, group = match[1], None
            macros[cell] = {}
        elif match := re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)', line):
            group = match[1]
        elif cell and group and (match := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
            macros[cell].setdefault(group, match[1])

# Read the netlist
netlist_path = run / "layout" / "final.v"
progress(f"reading {netlist_path}")
if not netlist_path.is_file():
    fail(f"no file {netlist_path}")
tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+|\S",
                    re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist_path.read_text(), flags=re.S))
position = 0
module = None
ranges = {}
ports = {}
assigns = []
instances = {}
escaped = set()


def take(expected=None):
    global position
    if position >= len(tokens):
        fail(f"{netlist_path} ends inside a statement")
    token = tokens[position]
    if expected is not None and token != expected:
        fail(f"{netlist_path}: expected {expected!r} but read {token!r} at token {position}")
    position += 1
    return token


def bits():
    token = take()
    if token == "{":
        found = bits()
        while tokens[position] == ",":
            take(",")
            found += bits()
        take("}")
        return found
    if match := re.fullmatch(r"(\d+)'[sS]?[bodhBODH].*", token):
        return [None] * int(match[1])
    if token.startswith("\\"):
        escaped.add(token[1:])
        return [token[1:]]
    if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
        fail(f"{netlist_path}: cannot read a net at {token!r}, token {position}")
    if tokens[position] == "[":
        take("[")
        high = low = int(take())
        if tokens[position] == ":":
            take(":")
            low = int(take())
        take("]")
    elif token in ranges:
        high, low = ranges[token]
    else:
        return [token]
    step = -1 if high >= low else 1
    return [f"{token}[{index}]" for index in range(high, low + step, step)]


while position < len(tokens):
    keyword = take()
    if keyword == "module":
        module = take()
        while take() != ";":
            pass
    elif keyword == "endmodule":
        break
    elif keyword in ("input", "output", "inout", "wire"):
        span = None
        if tokens[position] == "[":
            take("[")
            high = int(take())
            take(":")
            span = (high, int(take()))
            take("]")
        while True:
            name = take()
            if span:
                ranges[name] = span
            if keyword != "wire":
                for bit in ([f"{name}[{index}]" for index in range(min(span), max(span) + 1)] if span else [name]):
                    ports[bit] = keyword
            if take() == ";":
                break
    elif keyword == "assign":
        left = bits()
        take("=")
        right = bits()
        take(";")
        if len(left) != len(right):
            fail(f"{netlist_path}: an assign joins {len(left)} bits to {len(right)}")
        assigns += zip(left, right)
    else:
        name = take().lstrip("\\")
        take("(")
        pins = []
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            connected = bits() if tokens[position] != ")" else []
            take(")")
            if len(connected) == 1:
                pins.append((pin, connected[0]))
            else:
                pins += [(f"{pin}[{len(connected) - 1 - index}]", net) for index, net in enumerate(connected)]
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            fail(f"{netlist_path} has two instances named {name}")
        instances[name] = (keyword, pins)
if module is None:
    fail(f"{netlist_path} holds no module")
if module != report.get("top"):
    fail(f"{netlist_path} holds {module}, but {run / 'report.json'} signs off {report.get('top')}")
if clashes := [name for name in escaped if (match := re.fullmatch(r"(.+)\[\d+\]", name)) and match[1] in ranges]:
    fail(f"{netlist_path}: escaped names clash with vector bits: {some(clashes)}")

# Sort the cells by kind
# Stop on a cell outside the ASAP7 families and the macros, because its power could not be grouped.
families = [(("TAPCELL", "FILLER", "DECAP"), "physical"), (("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL"), "register"),
            (("ICG",), "gate"), (("BUF", "HB", "INV", "CKINVDC"), "buffer")]
cell_kinds = {}
for cell in {cell for cell, _ in instances.values()} | {cell for cell, _ in table.values()}:
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", cell)
    if cell in macros:
        cell_kinds[cell] = "macro"
    elif not match:
        fail(f"the cell {cell} is neither an ASAP7 standard cell nor a macro with Liberty in {run / 'power'}")
    else:
        cell_kinds[cell] = next((kind for prefixes, kind in families if match[1].startswith(prefixes)), "logic")
kinds = {name: cell_kinds[cell] for name, (cell, _) in instances.items()}
physical = {name for name, (cell, _) in table.items() if cell_kinds[cell] == "physical"}

# Read the layout's components
# Check the table against the layout as well, since filler, tap and decap rows are only there and a table cut at a line end still adds up.
layout_path = run / "layout" / "final.def"
progress(f"reading the components of {layout_path}")
if not layout_path.is_file():
    fail(f"no file {layout_path}")
components = {}
with layout_path.open() as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            break
    for line in layout:
        if line.startswith("END COMPONENTS"):
            break
        if line.startswith("    - "):
            fields = line.split()
            components[fields[1].replace("\\", "")] = fields[2]
if not components:
    fail(f"{layout_path} has no components")
if lost := components.keys() - table.keys():
    fail(f"{table_path} lacks {len(lost)} instances of the layout: {some(lost)}")
if extra := table.keys() - components.keys():
    fail(f"{table_path} names {len(extra)} instances that the layout does not have: {some(extra)}")
if changed := [name for name, cell in components.items() if table[name][0] != cell]:
    fail(f"{len(changed)} instances have another cell in {table_path} than in the layout: {some(changed)}")

# Match the table to the netlist
if lost := instances.keys() - table.keys():
    fail(f"{table_path} lacks {len(lost)} instances of the netlist: {some(lost)}")
if extra := table.keys() - instances.keys() - physical:
    fail(f"{table_path} names {len(extra)} instances that the netlist does not have: {some(extra)}")
if changed := [name for name, (cell, _) in instances.items() if table[name][0] != cell]:
    fail(f"{len(changed)} instances have another cell in {table_path} than in the netlist: {some(changed)}")
progress(f"{module}: {len(instances)} instances, {len(physical)} physical cells, {len(ports)} port bits")

# Join the nets of each assign
parent = {}


def root(net):
    while parent.get(net, net) != net:
        parent[net] = parent.get(parent[net], parent[net])
        net = parent[net]
    return net


for left, right in assigns:
    if left is not None and right is not None:
        parent[root(left)] = root(right)

# Build the connectivity graph
# Take standard cell pin directions from the ASAP7 pin names, and stop on any other name.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "C3", "CI",
              "CLK", "D", "E", "ENA", "SE", "SI", "RESETN", "SETN"}
drivers = {}
loads = collections.defaultdict(list)
outputs = collections.defaultdict(list)
port_nets = {}
pins_of = {}
out_pins_of = {}
for bit, direction in ports.items():
    net = root(bit)
    port_nets[bit] = net
    if direction == "input":
        drivers[net] = (None, bit)
    else:
        outputs[net].append(bit)
for name, (cell, pins) in instances.items():
    pins_of[name] = {}
    out_pins_of[name] = []
    for pin, net in pins:
        if net is None:
            continue
        base = pin.split("[")[0]
        if kinds[name] == "macro":
            direction = macros[cell].get(base)
        else:
            direction = "output" if base in OUTPUT_PINS else "input" if base in INPUT_PINS else None
        if direction not in ("input", "output"):
            fail(f"the pin {pin} of {cell} has no known direction")
        net = root(net)
        pins_of[name][pin] = net
        if direction == "output":
            if net in drivers:
                fail(f"the net {net} has two drivers, {drivers[net][0] or drivers[net][1]} and {name}")
            drivers[net] = (name, pin)
            out_pins_of[name].append(net)
        else:
            loads[net].append((name, pin))
if undriven := [net for net in loads if net not in drivers]:
    fail(f"{len(undriven)} nets have loads but no driver: {some(undriven)}")

# Sort the macros
tiles, srams = set(), set()
if top:
    tile_report, tile_figures = read_figures(arguments.tile_run)
    tile_cell = tile_report.get("top")
    if not arguments.limits.is_file():
        fail(f"no file {arguments.limits}")
    added_mw = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw", {})
    for name in [name for name, kind in kinds.items() if kind == "macro"]:
        cell = instances[name][0]
        if cell == tile_cell:
            tiles.add(name)
        elif cell in added_mw:
            srams.add(name)
        else:
            fail(f"the macro {name} ({cell}) is neither the tile {tile_cell} nor an SRAM with power.macro_mw in {arguments.limits}")
    if not tiles:
        fail(f"{netlist_path} has no instance of the tile {tile_cell}")
    progress(f"{len(tiles)} tiles of {tile_cell} at {tile_figures['power_mw']:.4f} mW, {len(srams)} SRAMs")
elif "macro" in kinds.values():
    fail(f"the tile {module} holds macros")

# Trace the clock network
CLOCK_PORTS = ("dac_clk", "fab_clk")
CLOCK_PINS = {"CLK", "clk", "dac_clk"}
clock_roots = [port_nets[port] for port in CLOCK_PORTS if port in port_nets]
if not clock_roots:
    fail(f"{module} has none of the clock ports {', '.join(CLOCK_PORTS)}")
clock_nets = set(clock_roots)
clock_cells = set()
sink_nets, data_nets = set(), set()
clock_data = set()
waiting = list(clock_roots)
while waiting:
    net = waiting.pop()
    if outputs[net]:
        data_nets.add(net)
        clock_data.update(f"port {bit}" for bit in outputs[net])
    for name, pin in loads[net]:
        kind = kinds[name]
        if kind in ("register", "macro") or (kind == "gate" and pin != "CLK"):
            if pin.split("[")[0] in CLOCK_PINS:
                sink_nets.add(net)
            else:
                data_nets.add(net)
                clock_data.add(f"{name}/{pin}")
            continue
        clock_cells.add(name)
        for after in out_pins_of[name]:
            if after not in clock_nets:
                clock_nets.add(after)
                waiting.append(after)


def leading_to(nets):
    found = set()
    waiting = list(nets)
    seen = set(waiting)
    while waiting:
        name = drivers[waiting.pop()][0]
        if name is None or name in found:
            continue
        found.add(name)
        for before in pins_of[name].values():
            if before in clock_nets and before not in seen and before not in out_pins_of[name]:
                seen.add(before)
                waiting.append(before)
    return found


# Keep the cells that lead to clock pins
# Keep clock buffers with no load, since they still burn clock power; drop only cells whose clock ends on data pins alone.
to_sinks = leading_to(sink_nets)
to_data = leading_to(data_nets) - to_sinks
dangling_clock = clock_cells - to_sinks - to_data
graph_clock = to_sinks | dangling_clock

# Name the clock network
clock_names = re.compile(r"^(clkbuf|clock_pad|clock_htree|clock_trunk|clock_band|clock_tap)_" if top else r"^clkbuf_")
named_clock = set()
for name, kind in kinds.items():
    if kind == "gate" or clock_names.match(name):
        named_clock.add(name)
    elif kind == "buffer":
        ends = [load for net in out_pins_of[name] for load in loads[net]]
        if ends and not any(outputs[net] for net in out_pins_of[name]) \
                and all(pin.split("[")[0] in CLOCK_PINS and kinds[load] != "logic" for load, pin in ends):
            named_clock.add(name)

# Read sign-off's clock group
clocks_log = run / "power" / "clocks.log"
if not clocks_log.is_file():
    fail(f"no file {clocks_log}")
signoff_clock = set(re.findall(r"^GROUP clock (\S+)$", clocks_log.read_text(), re.M))
if not signoff_clock:
    fail(f"{clocks_log} names no clock cell")
progress(f"clock network: {len(graph_clock)} cells by the graph, {len(named_clock)} by name, {len(signoff_clock)} in sign-off's clock group")

# Walk from the tiles' pins
# Walk only through single-input buffers and inverters.
tile_repeaters = {"sample bus repeaters": set(), "sample_out repeaters": set(), "tile input repeaters": set()}
sample_sources = collections.Counter()
for tile in sorted(tiles):
    for pin, net in pins_of[tile].items():
        base = pin.split("[")[0]
        if base in ("dac_clk", "scan_out"):
            continue
        if base == "sample_out":
            waiting = [net]
            while waiting:
                for name, _ in loads[waiting.pop()]:
                    if kinds[name] == "buffer" and name not in graph_clock and name not in tile_repeaters["sample_out repeaters"]:
                        tile_repeaters["sample_out repeaters"].add(name)
                        waiting += out_pins_of[name]
            continue
        row = "sample bus repeaters" if base == "sample_in" else "tile input repeaters"
        name = drivers[net][0]
        while name is not None and kinds[name] == "buffer" and name not in graph_clock and "A" in pins_of[name]:
            tile_repeaters[row].add(name)
            net = pins_of[name]["A"]
            name = drivers[net][0]
        if base == "sample_in":
            source = drivers[net][1] if name is None else re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            sample_sources[f"{'port' if name is None else kinds[name]} {source}"] += 1

# Sort every instance into a group
# Map lane_hold_hold_* to the hold buffers and scan_out_buffer_* to the repeaters by hand, since the lane hold ECO and the top's scan ends have names of their own.
repeater_names = re.compile(r"^(wire\d|rebuffer\d|load_slew\d|max_length\d|input\d|output\d|eco_port_buffer_)|_tree")
group_of = {}
hand_mapped = collections.defaultdict(list)
for name, (cell, _) in table.items():
    kind = cell_kinds[cell]
    if kind == "physical":
        group = "physical cells"
    elif name in tiles:
        group = "tiles"
    elif name in srams:
        group = "SRAMs"
    elif kind == "register":
        group = "registers"
    elif name in graph_clock or kind == "gate":
        group = "clock network"
    elif row := next((row for row, names in tile_repeaters.items() if name in names), None):
        group = row
    elif re.match(r"hold\d", name):
        group = "hold buffers"
    elif re.match(r"lane_hold_hold_\d", name):
        group = "hold buffers"
        hand_mapped["group hold buffers"].append(name)
    elif kind == "buffer" and repeater_names.search(name):
        group = "other repeaters"
    elif kind == "buffer" and re.match(r"scan_out_buffer_\d", name):
        group = "other repeaters"
        hand_mapped["group other repeaters"].append(name)
    elif kind in ("buffer", "logic"):
        group = "combinational logic"
    else:
        fail(f"cannot sort {name} ({cell}) into a group")
    group_of[name] = group

# Read the leakage at SS
leakage_ss = None
tile_ss_w = None
if arguments.leakage:
    progress(f"reading {arguments.leakage}")
    rows = read_tsv(arguments.leakage, ["instance", "leakage_w"])
    if lost := instances.keys() - rows.keys():
        fail(f"{arguments.leakage} has no row for {len(lost)} instances of the netlist: {some(lost)}")
    if extra := rows.keys() - instances.keys():
        fail(f"{arguments.leakage} names {len(extra)} instances that the netlist does not have: {some(extra)}")
    leakage_ss = {name: None if row[0] == "NA" else watts(row[0], arguments.leakage, name) for name, row in rows.items()}
    if arguments.tile_leakage:
        rows = read_tsv(arguments.tile_leakage, ["instance", "leakage_w"])
        tile_ss_w = sum(watts(row[0], arguments.tile_leakage, name) for name, row in rows.items())
        leakage_ss |= {name: tile_ss_w for name in tiles}
    if blind := [name for name, value in leakage_ss.items() if value is None]:
        fail(f"{arguments.leakage} has no leakage for {some(blind)}: give leakage.tcl their Liberty, or --tile-leakage for the tiles")
    if tiles and tile_ss_w is None and not any(leakage_ss[name] for name in tiles):
        fail(f"the tiles' Liberty in {arguments.leakage} states no leakage: give --tile-leakage")


def power_of(name):
    cell, power = table[name]
    if name in tiles:
        return [tile_figures[figure] / 1e3 for figure in ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]
    if name in srams:
        return power[:3] + [power[3] + added_mw[cell] / 1e3]
    return power


# Add the groups up
# Count a tile at its own run's power_mw and an SRAM at its row plus power.macro_mw, as sign-off does.
group_order = ["clock network", "registers", "sample bus repeaters", "sample_out repeaters", "tile input repeaters",
               "hold buffers", "other repeaters", "combinational logic", "SRAMs", "tiles", "physical cells"]
totals = {group: [0, [0.0] * 4, 0.0] for group in group_order if top or group in group_of.values() or group == "physical cells"}
for name, group in group_of.items():
    entry = totals[group]
    entry[0] += 1
    entry[1] = [sum(pair) for pair in zip(entry[1], power_of(name))]
    entry[2] += (leakage_ss or {}).get(name) or 0.0
group_rows = [(group, entry[0], [value * 1e3 for value in entry[1]], entry[2] * 1e3) for group, entry in totals.items()]

# Name the units
TILE_REGISTER_UNITS = [
    (r"coefficient_branch", "coefficients"),
    (r"delay_\w+|\w+_delay", "delay word"),
    (r"window", "window"),
    (r"branch_partial_\w+", "branch partial"),
    (r"branch_value", "branch value"),
    (r"horner_1_\w+", "horner 1"),
    (r"horner_2_\w+", "horner 2"),
    (r"horner_3_\w+", "horner 3"),
    (r"sample_out", "output"),
    (r"stage_gate", "control"),
]
TOP_PREFIX_UNITS = {
    "distribution": "sample input",
    "dac_output": "output register",
    "capture": "capture",
    "correlation": "correlator",
    "update": "LMS update",
    "sequencer": "configuration",
    "register_crossing": "register file and crossing",
    "register_slave": "register file and crossing",
    "memory": "SRAM wrapper",
    "compute_reset_synchronizer": "reset",
}

# Map the top's own registers
# Give each to the module that drives the top's net, since synthesis named the register after that net.
TOP_REGISTER_UNITS = [
    (r"access_(address|write|write_data)", "register file and crossing"),
    (r"ahb_\w+", "register file and crossing"),
    (r"access_(done|error|read_data)", "configuration"),
    (r"cap_a|cap_k|cap_n0|cfg_address|cfg_data|cfg_swap|cfg_write|engine_state|delay|lms_step|lms_threshold"
     r"|lms_hold|memory_request|memory_write|memory_index|memory_row|memory_write_data", "configuration"),
    (r"tile_driver_cfg_\w+", "configuration"),
    (r"tile_driver_rst_n_\d+|tile_rst_n", "reset"),
    (r"accumulator", "correlator"),
    (r"new_delay", "LMS update"),
    (r"dac_data", "output register"),
    (r"read_bank", "SRAM wrapper"),
]

# Map registers named after a reading port
# Count these with the module that drives the port, since flattening named them after the input port of the module that reads them.
TOP_MOVED_REGISTERS = [
    (r"capture\.sample_word", "sample input"),
    (r"capture\.(sample_enable|start|stop)|correlation\.start", "configuration"),
    (r"sequencer\.update_done", "LMS update"),
]
unmapped_registers = []
unit_of = {}
for name, kind in kinds.items():
    flat = re.sub(r"\[\d+\]", "", name.split("$")[0])
    head = flat.split(".")[0]
    unit = None
    if kind == "macro":
        pass
    elif top and kind == "register" and (unit := next((unit for pattern, unit in TOP_MOVED_REGISTERS if re.fullmatch(pattern, flat)), None)):
        hand_mapped[f"unit {unit}"].append(name)
    elif top and "." in name and head in TOP_PREFIX_UNITS:
        unit = TOP_PREFIX_UNITS[head]
    elif not top and kind == "gate":
        unit = "control"
    elif name in graph_clock:
        unit = "clock tree"
    elif not top and re.match(r"(scan_en_tree|rst_n_tree|test_mode_tree)", name):
        unit = "broadcast trees"
    elif kind == "register":
        unit = next((unit for pattern, unit in (TOP_REGISTER_UNITS if top else TILE_REGISTER_UNITS) if re.fullmatch(pattern, head)), None)
        if unit is None:
            unmapped_registers.append(name)
        elif top:
            hand_mapped[f"unit {unit}"].append(name)
    unit_of[name] = unit
if unmapped_registers:
    fail(f"{len(unmapped_registers)} registers map to no unit: {some(unmapped_registers, 40)}")

# Name the ends of the walk
SCAN = "scan"
TILE_PIN_UNITS = {"sample_in": "sample input", "cfg_write": "configuration", "cfg_address": "configuration",
                  "cfg_data": "configuration", "cfg_swap": "configuration", "run": "configuration",
                  "rst_n": "reset", "scan_en": SCAN, "scan_in": SCAN, "test_mode": SCAN, "dac_clk": "clock tree"}
TOP_PORT_UNITS = [(r"ahb_\w+", "register file and crossing"), (r"dac_data", "output register"), (r"scan_out", SCAN)]


def end_unit(name, pin):
    base = pin.split("[")[0]
    if name in srams:
        return "clock tree" if base in CLOCK_PINS else "SRAM wrapper"
    if name in tiles:
        if base not in TILE_PIN_UNITS:
            fail(f"the tile pin {name}/{pin} maps to no unit")
        return TILE_PIN_UNITS[base]
    if kinds[name] in ("register", "gate") and base == "SE":
        return SCAN
    return unit_of[name]


def port_unit(bit):
    if not top:
        return "output"
    unit = next((unit for pattern, unit in TOP_PORT_UNITS if re.fullmatch(pattern, bit.split("[")[0])), None)
    if unit is None:
        fail(f"the output port {bit} maps to no unit")
    return unit


# Walk forward from the flat cells
# End the walk at registers, macros, ports and any cell with a unit of its own, so that a named buffer tree keeps what drives it.
progress("walking forward from the flat cells")
reached = {}
children = {}
finished = set()
for start in instances:
    if unit_of[start] is not None or start in tiles or start in srams or start in reached:
        continue
    stack = [start]
    while stack:
        name = stack[-1]
        if name in finished:
            stack.pop()
            continue
        if name not in reached:
            ends = set()
            next_cells = []
            for net in out_pins_of[name]:
                ends.update(port_unit(bit) for bit in outputs[net])
                for load, pin in loads[net]:
                    if unit_of[load] is not None or load in tiles or load in srams:
                        ends.add(end_unit(load, pin))
                    else:
                        next_cells.append(load)
            reached[name] = ends
            children[name] = next_cells
            for load in next_cells:
                if load in reached and load not in finished:
                    fail(f"a combinational loop runs through {load} and {name}")
                if load not in reached:
                    stack.append(load)
            if stack[-1] != name:
                continue
        for load in children.pop(name):
            reached[name] |= reached[load]
        finished.add(name)
        stack.pop()

# Share each cell between its units
# Share a cell that also reaches scan enables among its other units, and give one that reaches only scan enables to the scan unit.
scan_unit = "scan and test" if top else "broadcast trees"
shares = {}
for name, ends in reached.items():
    units = ends - {SCAN} or ends
    if not units:
        fail(f"{name} ({instances[name][0]}) reaches no register, port or macro")
    units = {scan_unit if unit == SCAN else unit for unit in units}
    shares[name] = {unit: 1 / len(units) for unit in units}
shares |= {name: {unit: 1.0} for name, unit in unit_of.items() if unit is not None}
split_count = sum(1 for share in shares.values() if len(share) > 1)

# Add the units up
unit_totals = collections.defaultdict(lambda: [0, 0.0, [0.0] * 4, 0.0])
for name, share in shares.items():
    for unit, part in share.items():
        entry = unit_totals[unit]
        entry[0] += kinds[name] in ("register", "gate")
        entry[1] += part
        entry[2] = [total + part * value for total, value in zip(entry[2], power_of(name))]
        entry[3] += part * ((leakage_ss or {}).get(name) or 0.0)
unit_rows = [(unit, f"{entry[0]}/{round(entry[1])}", [value * 1e3 for value in entry[2]], entry[3] * 1e3)
             for unit, entry in sorted(unit_totals.items(), key=lambda item: -item[1][2][3])]

# Report the groups
lines = [f"POWER BREAKDOWN {module} ({arguments.level}), run {run}, TT corner, workload activity"]
table_lines, group_sum, group_ss = format_table("Groups", group_rows, "cells")
lines += table_lines
difference = group_sum[3] - figures["power_mw"]
lines.append(f"SUM groups {group_sum[3]:.4f} mW, sign-off power_mw {figures['power_mw']:.4f} mW, difference {difference:+.4f} mW")
rows_sum = [sum(power[index] for _, power in table.values()) * 1e3 for index in range(3)]
lines.append(f"ROWS internal {rows_sum[0]:.4f} / {figures['internal_power_mw']:.4f}, switching {rows_sum[1]:.4f} / {figures['switching_power_mw']:.4f},"
             f" leakage {rows_sum[2]:.4f} / {figures['leakage_power_mw']:.4f} mW (instance rows / sign-off figures)")
if top:
    lines.append(f"NOTE tiles count at {len(tiles)} x {tile_figures['power_mw']:.4f} mW of {arguments.tile_run}, split by its figures;"
                 f" each SRAM at its row plus {', '.join(f'{value} mW ({cell})' for cell, value in added_mw.items())}, which only the total holds")

# Report the clock network
clock_mw = sum(table[name][1][3] for name in graph_clock) * 1e3
signoff_clock_mw = sum(table[name][1][3] for name in signoff_clock if name in table) * 1e3
lines.append(f"CLOCK graph {len(graph_clock)} cells {clock_mw:.4f} mW, by name {len(named_clock)} cells, both {len(graph_clock & named_clock)};"
             f" sign-off's clock group {len(signoff_clock)} cells {signoff_clock_mw:.4f} mW (clock_power_mw {figures['clock_power_mw']:.4f})")
if only := graph_clock - named_clock:
    lines.append(f"  only by the graph ({len(only)}): {some(only)}")
if only := named_clock - graph_clock:
    lines.append(f"  only by name ({len(only)}): {some(only)}")
if only := graph_clock ^ signoff_clock:
    lines.append(f"  graph and sign-off differ on {len(only)}: {some(only)}")
if dangling_clock:
    lines.append(f"  clock cells that drive no load ({len(dangling_clock)}), kept: {some(dangling_clock)}")
if to_data:
    lines.append(f"  cells on the clock that lead to data pins only ({len(to_data)}), left out: {some(to_data)}")
if clock_data:
    lines.append(f"  the clock reaches {len(clock_data)} data pins: {some(clock_data)}")
lines.append(f"SIGNOFF groups: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f},"
             f" combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f} mW")
if top:
    lines.append("TILE PINS " + ", ".join(f"{row} {len(names)}" for row, names in tile_repeaters.items()))
    lines.append(f"  sample_in bits driven by: {', '.join(f'{source} ({count})' for source, count in sample_sources.most_common())}")

# Report the units
lines.append("")
table_lines, unit_sum, unit_ss = format_table("Units (a cell that reaches several units splits evenly)", unit_rows, "regs/cells")
lines += table_lines
lines.append(f"SPLIT {split_count} cells share their power between units")
for key, names in sorted(hand_mapped.items()):
    banks = collections.Counter(re.sub(r"(_+\d+)+$", "_*", re.sub(r"\[\d+\]", "[]", name.split("$")[0])) for name in names)
    lines.append(f"HAND {key}: {', '.join(f'{bank} {count}' for bank, count in sorted(banks.items()))}")

# Check the sums
TOLERANCE_MW = 0.01
failures = []
if abs(difference) > TOLERANCE_MW:
    failures.append(f"the groups add up to {group_sum[3]:.4f} mW, not sign-off's power_mw {figures['power_mw']:.4f} mW")
if top:
    sram_mw = sum(power_of(name)[3] for name in srams) * 1e3
    own_mw = figures["power_mw"] - len(tiles) * tile_figures["power_mw"] - sram_mw
    lines.append(f"OWN top {figures['power_mw']:.3f} - {len(tiles)} x {tile_figures['power_mw']:.4f} (tiles) - {sram_mw:.3f} (SRAMs with added power) mW")
    lines.append(f"OWN_LOGIC_MW {own_mw:.2f}")
    lines.append(f"UNITS sum {unit_sum[3]:.4f} mW against own logic {own_mw:.4f} mW, difference {unit_sum[3] - own_mw:+.4f} mW")
    if abs(unit_sum[3] - own_mw) > TOLERANCE_MW:
        failures.append(f"the units add up to {unit_sum[3]:.4f} mW, not the own logic's {own_mw:.4f} mW")
    if arguments.max_own_mw is not None and own_mw > arguments.max_own_mw:
        failures.append(f"the top's own logic is {own_mw:.2f} mW, over --max-own-mw {arguments.max_own_mw:g}")
elif abs(unit_sum[3] - figures["power_mw"]) > TOLERANCE_MW:
    failures.append(f"the units add up to {unit_sum[3]:.4f} mW, not power_mw {figures['power_mw']:.4f}")
if arguments.max_power_mw is not None and figures["power_mw"] > arguments.max_power_mw:
    failures.append(f"power_mw is {figures['power_mw']:.3f} mW, over --max-power-mw {arguments.max_power_mw:g}")

# Report the leakage
if leakage_ss is not None:
    lines.append(f"LEAKAGE TT {group_sum[2]:.4f} mW (sign-off rows{', tiles from their run' if top else ''}), SS 100 C {group_ss:.4f} mW from {arguments.leakage}")
    if top:
        lines.append(f"LEAKAGE own logic TT {unit_sum[2]:.4f} mW, SS 100 C {unit_ss:.4f} mW")
        if tile_ss_w is None:
            lines.append(f"NOTE the tiles' SS leakage is what their Liberty states ({sum(leakage_ss[name] for name in tiles) * 1e3:.4f} mW in all);"
                         " give --tile-leakage for their own")
        else:
            lines.append(f"NOTE the tiles' SS leakage is {len(tiles)} x {tile_ss_w * 1e3:.4f} mW from {arguments.tile_leakage}")
        if srams:
            lines.append("NOTE the SRAMs' SS leakage is what their Liberty states for its one corner")

# Write the report
lines += [f"FAIL: {failure}" for failure in failures]
lines.append(f"BREAKDOWN {'FAIL' if failures else 'PASS'} in {time.monotonic() - STARTED:.1f} s")
text = "\n".join(lines) + "\n"
print(text, end="", flush=True)
if arguments.out:
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
sys.exit(1 if failures else 0)
