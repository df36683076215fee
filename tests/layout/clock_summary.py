# Clock insertion, skew and port register summary

import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser(description="Judge dac_clk insertion delay and skew over the flat layout.")
parser.add_argument("folder")
parser.add_argument("--insertion-ps", type=float, default=595.0)
parser.add_argument("--skew-ps", type=float, default=100.0)
parser.add_argument("--port-ps", type=float, default=30.0)
parser.add_argument("--offenders", type=int, default=8)
parser.add_argument("--figures", help="write the arrival figures that --reference compares to this file")
parser.add_argument("--reference", help="arrival figures of an earlier release, as --figures writes them")
parser.add_argument("--reference-ps", type=float, default=3.0)
args = parser.parse_args()

CLOCK = "dac_clk"
failures = []


def check(passed, text):
    print(f"CLOCK {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def load(corner):
    path = f"{args.folder}/clock_{corner}.tsv"
    try:
        with open(path) as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
        open(f"{args.folder}/clock_{corner}.info").close()
    except OSError:
        check(False, f"{corner}: no arrivals in {path}, so the session did not finish")
        return None
    for row in rows:
        row["latency"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
        row["underated"] = float(row["underated_late_ps"])

    # Hold the session to complete parasitics and port registers
    with open(f"{args.folder}/clock_{corner}.info") as source:
        session = {key: int(value) for key, value in csv.reader(source, delimiter="\t")}
    check(session["parasitics_missing"] == 0,
          f"{corner}: {session['parasitics_missing']} driven nets lack full parasitics")
    check(session["port_registers_missing"] == 0,
          f"{corner}: {session['port_registers_missing']} port registers have no clock arrival")
    return rows


def offenders(rows, key, reverse=True):
    for row in sorted(rows, key=key, reverse=reverse)[:args.offenders]:
        print(f"CLOCK   {row['latency']:8.1f} ps  without derate {row['underated']:8.1f} ps  "
              f"late {float(row['late_ps']):8.1f} ps  {row['pin']}")


corners = {corner: load(corner) for corner in ("SS", "TT", "FF")}

# Tile flop arrivals at every corner
for corner, rows in corners.items():
    if rows is None:
        continue
    tile_rows = [row for row in rows if row["clock"] == CLOCK and row["owner"] != "top"]
    for label, key in (("without derate", "underated_late_ps"), ("late with derate", "late_ps"),
                       ("early with derate", "early_ps")):
        values = [float(row[key]) for row in tile_rows]
        if values:
            print(f"CLOCK   {corner} tile flops {label}: earliest {min(values):.1f}, mean {statistics.mean(values):.1f}, "
                  f"latest {max(values):.1f} ps")

# Insertion delay into the tiles at SS
# The budget holds the latest tile flop's arrival as the tree delivers it,
# without OCV derate, since the DAC retiming stage is balanced against it.
rows = corners["SS"]
if rows is not None:
    tile_rows = [row for row in rows if row["clock"] == CLOCK and row["owner"] != "top"]
    check(len(tile_rows) > 0, f"SS: {len(tile_rows)} tile flops on {CLOCK}")
    if tile_rows:
        worst = max(tile_rows, key=lambda row: row["underated"])
        check(worst["underated"] <= args.insertion_ps,
              f"SS: insertion delay {worst['underated']:.1f} ps without derate (late with derate "
              f"{float(worst['late_ps']):.1f} ps), at most {args.insertion_ps:.0f} ps, at {worst['pin']}")
        print("CLOCK latest tile flops at SS")
        offenders(tile_rows, lambda row: row["underated"])

# Skew over all tiles' flops at every corner
for corner, rows in corners.items():
    if rows is None:
        continue
    tile_rows = [row for row in rows if row["clock"] == CLOCK and row["owner"] != "top"]
    if not tile_rows:
        check(False, f"{corner}: no tile flops on {CLOCK}")
        continue
    early = min(tile_rows, key=lambda row: row["latency"])
    late = max(tile_rows, key=lambda row: row["latency"])
    skew = late["latency"] - early["latency"]
    tiles = sorted({row["owner"] for row in tile_rows})
    check(skew <= args.skew_ps,
          f"{corner}: skew over {len(tile_rows)} flops of {len(tiles)} tiles {skew:.1f} ps, at most {args.skew_ps:.0f} ps "
          f"({early['latency']:.1f} to {late['latency']:.1f} ps)")
    for tile in tiles:
        own = [row["latency"] for row in tile_rows if row["owner"] == tile]
        print(f"CLOCK   {corner} {tile:<16} {len(own):5} flops {min(own):8.1f} to {max(own):8.1f} ps, mean {statistics.mean(own):8.1f} ps")
    print(f"CLOCK earliest tile flops at {corner}")
    offenders(tile_rows, lambda row: row["latency"], reverse=False)

# Port registers of both levels near their common mean at SS and FF
for corner in ("SS", "FF"):
    rows = corners[corner]
    if rows is None:
        continue
    for clock in sorted({row["clock"] for row in rows}):
        ports = [row for row in rows if row["clock"] == clock and row["port"] == "1"]
        if not ports:
            check(clock != CLOCK, f"{corner}: no port registers on {clock}")
            continue
        mean = statistics.mean(row["latency"] for row in ports)
        for group in ("top", "tiles"):
            members = [row["latency"] for row in ports if (row["owner"] == "top") == (group == "top")]
            if members:
                print(f"CLOCK   {corner} {clock} port registers of the {group}: {len(members)}, "
                      f"{min(members):.1f} to {max(members):.1f} ps, mean {statistics.mean(members):.1f} ps")
        worst = max(ports, key=lambda row: abs(row["latency"] - mean))
        apart = abs(worst["latency"] - mean)
        over = sum(1 for row in ports if abs(row["latency"] - mean) > args.port_ps)
        check(apart <= args.port_ps,
              f"{corner}: {clock} port registers of both levels within {apart:.1f} ps of their mean {mean:.1f} ps, "
              f"at most {args.port_ps:.0f} ps ({over} of {len(ports)} over)")
        if over:
            print(f"CLOCK farthest port registers from the mean at {corner}")
            offenders(ports, lambda row: abs(row["latency"] - mean))

# Arrival figures that integration was built around
# The earliest, mean and latest tile flop and the mean port register of
# each level, at every corner, midway between early and late arrival.
figures = {}
for corner, rows in corners.items():
    if rows is None:
        continue
    tile_values = [row["latency"] for row in rows if row["clock"] == CLOCK and row["owner"] != "top"]
    if tile_values:
        figures[f"{corner} tile flops earliest"] = min(tile_values)
        figures[f"{corner} tile flops mean"] = statistics.mean(tile_values)
        figures[f"{corner} tile flops latest"] = max(tile_values)
    for group in ("top", "tiles"):
        values = [row["latency"] for row in rows
                  if row["clock"] == CLOCK and row["port"] == "1" and (row["owner"] == "top") == (group == "top")]
        if values:
            figures[f"{corner} port registers of the {group} mean"] = statistics.mean(values)
if args.figures:
    with open(args.figures, "w") as target:
        target.write("# Generated by tests/layout/clock_summary.py --figures: dac_clk arrival figures, ps\n")
        for name, value in figures.items():
            target.write(f"{name}\t{value:.2f}\n")
    print(f"CLOCK figures written to {args.figures}")
if args.reference:
    reference = {}
    try:
        with open(args.reference) as source:
            for line in source:
                if line.startswith("#") or not line.strip():
                    continue
                name, value = line.rstrip("\n").split("\t")
                reference[name] = float(value)
    except (OSError, ValueError) as error:
        check(False, f"reference figures {args.reference} unreadable: {error}")
    for name, value in reference.items():
        if name not in figures:
            check(False, f"{name}: no figure in this layout to compare with {value:.1f} ps of the reference")
            continue
        change = figures[name] - value
        check(abs(change) <= args.reference_ps,
              f"{name} {figures[name]:.1f} ps, {change:+.1f} ps from the reference, at most {args.reference_ps:.0f} ps")
    if not reference:
        check(False, f"reference figures {args.reference} hold no figure")

if failures:
    print(f"CLOCK FAIL: {len(failures)} checks failed")
    sys.exit(1)
print("CLOCK PASS: insertion delay, skew and port register arrival met")
