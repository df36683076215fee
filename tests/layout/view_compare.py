# Top view against routed port timing

import argparse
import csv
import re
import sys

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}


def read_liberty(path):
    """Timing groups of each pin: related pin, type and tables."""
    pins = {}
    stack = []
    timing = None
    table = None
    with open(path) as liberty:
        for line in liberty:
            line = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if opened:
                group, name = opened.groups()
                stack.append(group)
                if group == "pin":
                    pin = pins.setdefault(name, [])
                elif group == "timing":
                    timing = {"tables": {}}
                    pin.append(timing)
                elif timing is not None:
                    table = timing["tables"].setdefault(group, {})
                continue
            if line == "}":
                group = stack.pop() if stack else ""
                if group == "timing":
                    timing = None
                table = None
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and timing is not None and table is None:
                timing[attribute.group(1)] = attribute.group(2)
            numbers = re.match(r'(index_1|values)\s*\(\s*"([^"]*)"\s*\)', line)
            if numbers and table is not None:
                table[numbers.group(1)] = [float(value) for value in numbers.group(2).split(",")]
    return pins


def table_value(table, load):
    """A scalar, or a load table interpolated linearly."""
    values = table["values"]
    if "index_1" not in table:
        return values[0]
    loads = table["index_1"]
    for low in range(len(loads) - 1):
        if load <= loads[low + 1] or low == len(loads) - 2:
            break
    share = (load - loads[low]) / (loads[low + 1] - loads[low])
    return values[low] + share * (values[low + 1] - values[low])


def view_figure(pins, port, arc, clock, load):
    """The worse of rise and fall for one arc, or None where the view has none."""
    names = ("cell_rise", "cell_fall") if arc == "clock_to_output" else ("rise_constraint", "fall_constraint")
    for timing in pins.get(port, []):
        if timing.get("related_pin") == clock and timing.get("timing_type") == CHECK_TYPES[arc]:
            return max(table_value(timing["tables"][name], load) for name in names if name in timing["tables"])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    args = parser.parse_args()

    print(f"COMPARE {args.liberty} against {args.routed}, tolerance {args.tolerance:.1f} ps")
    pins = read_liberty(args.liberty)
    with open(args.routed) as routed:
        rows = list(csv.DictReader(routed, delimiter="\t"))

    # Compare each arc
    print(f"COMPARE {'port':<16} {'arc':<16} {'clock':<8} {'view':>9} {'routed':>9} {'diff':>8} {'with OCV':>9}")
    misses = 0
    for row in rows:
        routed = float(row["routed_ps"])
        view = view_figure(pins, row["port"], row["arc"], row["clock"], float(row["load_ff"]))
        if view is None:
            misses += 1
            print(f"COMPARE {row['port']:<16} {row['arc']:<16} {row['clock']:<8} {'none':>9} {routed:9.1f}  MISSING")
            continue
        difference = view - routed
        over = abs(difference) > args.tolerance
        misses += over
        print(f"COMPARE {row['port']:<16} {row['arc']:<16} {row['clock']:<8} {view:9.1f} {routed:9.1f} "
              f"{difference:8.1f} {float(row['routed_ocv_ps']):9.1f}{'  OVER' if over else ''}")

    if misses:
        print(f"COMPARE FAIL: {misses} of {len(rows)} arcs missing or beyond {args.tolerance:.1f} ps")
        return 1
    print(f"COMPARE PASS: {len(rows)} arcs within {args.tolerance:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
