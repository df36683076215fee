# Summed static IR drop of tile and top

import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser(description="Add the static IR drop of the tile and the top, rail by rail.")
parser.add_argument("--tile", required=True, help="sign-off output folder of farrow_tile")
parser.add_argument("--top", required=True, help="sign-off output folder of roach_tsc")
parser.add_argument("--liberty", required=True, help="Liberty file of the power corner, for the supply voltage")
parser.add_argument("--tile-pct", type=float, default=0.5)
parser.add_argument("--top-pct", type=float, default=2.5)
parser.add_argument("--limit-pct", type=float, default=3.0)
args = parser.parse_args()

RAILS = ("VDD", "VSS")
INSTANCE = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
failures = []


def check(passed, text):
    print(f"IR {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


# Read the supply voltage of the power corner
supply = None
with open(args.liberty) as liberty:
    for line in liberty:
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
        if match:
            supply = float(match.group(1))
            break
check(supply is not None and supply > 0, f"supply {supply} V from {args.liberty}")
if supply is None:
    sys.exit(1)


def cells_of(folder):
    # The layout netlist holds every cell with signal pins, which is what
    # draws current, so taps, fill and decaps drop out of the worst case.
    path = f"{folder}/layout/final.v"
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and not line.lstrip().startswith("module "):
                names.add(match.group(1).lstrip("\\").rstrip())
    return names


def signoff_figure(folder, rail):
    path = f"{folder}/report.json"
    with open(path) as source:
        report = json.load(source)
    check_ir = report.get("checks", {}).get("ir")
    if check_ir is None:
        return None, f"{path} has no ir check"
    for item in check_ir.get("items", []):
        if item["name"] == f"drop/{rail}":
            match = re.match(r"([0-9.eE+-]+) %", item["text"])
            if match:
                return float(match.group(1)), item["text"]
            return None, item["text"]
    return None, f"{path} has no item drop/{rail}"


def worst_drop(folder, rail, cells):
    path = f"{folder}/ir/{rail}.voltage.csv"
    worst = None
    with open(path) as source:
        for row in csv.DictReader(source):
            name = row["Instance"].replace("\\", "")
            if name not in cells:
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, name, row["X location"], row["Y location"])
    return path, worst


levels = {"tile": (args.tile, args.tile_pct), "top": (args.top, args.top_pct)}
shares = {}
for level, (folder, bar) in levels.items():
    print(f"IR reading the {level} results under {folder}")
    try:
        cells = cells_of(folder)
    except OSError as error:
        check(False, f"{level}: no layout netlist ({error})")
        continue
    for rail in RAILS:
        try:
            path, worst = worst_drop(folder, rail, cells)
        except OSError as error:
            check(False, f"{level} {rail}: no voltage file ({error})")
            continue
        if worst is None:
            check(False, f"{level} {rail}: {path} gives no voltage at any cell of the layout netlist")
            continue
        drop, name, x, y = worst
        share = 100.0 * drop / supply
        shares[(level, rail)] = share
        check(share <= bar, f"{level} {rail}: {share:.3f}% ({1e3 * drop:.2f} mV at {name}, {x}, {y} um), "
                            f"its share at most {bar}%")

        # Compare with the figure that sign-off reported
        try:
            figure, text = signoff_figure(folder, rail)
        except (OSError, ValueError) as error:
            check(False, f"{level} {rail}: no sign-off report to compare with ({error})")
            continue
        check(figure is not None and abs(figure - share) <= 0.01,
              f"{level} {rail}: sign-off reported {text}")

# Add the levels rail by rail
for rail in RAILS:
    if ("tile", rail) in shares and ("top", rail) in shares:
        total = shares[("tile", rail)] + shares[("top", rail)]
        check(total <= args.limit_pct, f"{rail}: tile {shares[('tile', rail)]:.3f}% plus top "
                                       f"{shares[('top', rail)]:.3f}% is {total:.3f}%, at most {args.limit_pct}%")
    else:
        check(False, f"{rail}: the sum needs both levels")

if failures:
    print(f"IR FAIL: {len(failures)} checks failed")
    sys.exit(1)
print(f"IR PASS: summed static drop at most {args.limit_pct}% on every rail")
