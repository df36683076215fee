# Flat timing summary

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Judge the flat timing sessions.")
parser.add_argument("folder")
parser.add_argument("sessions", nargs="+", help="MODE_CORNER")
args = parser.parse_args()

failures = []
rows = []
for session in args.sessions:
    path = f"{args.folder}/flat_{session}.tsv"
    try:
        with open(path) as source:
            figures = {key: value for key, value in csv.reader(source, delimiter="\t")}
    except OSError:
        failures.append(f"{session}: no result in {path}, so the session did not finish")
        continue
    rows.append(figures)
    for side in ("setup", "hold"):
        if float(figures[f"{side}_wns_ps"]) < 0:
            failures.append(f"{session}: {side} WNS {float(figures[f'{side}_wns_ps']):.1f} ps")
    if int(figures["parasitics_missing"]) > 0:
        failures.append(f"{session}: {figures['parasitics_missing']} driven nets lack full parasitics")
    if figures["clocks"] != "propagated":
        failures.append(f"{session}: clocks were {figures['clocks']}, not propagated")

# Print the table
print(f"FLAT {'mode':<6}{'corner':<7}{'setup WNS':>11}{'setup TNS':>12}{'hold WNS':>10}{'hold TNS':>12}"
      f"{'cells':>9}{'unclocked':>10}{'no RC':>7}{'clocks':>12}{'time s':>8}")
for figures in rows:
    unclocked = int(figures["registers"]) - int(figures["clocked_registers"])
    print(f"FLAT {figures['mode']:<6}{figures['corner']:<7}{float(figures['setup_wns_ps']):>11.1f}"
          f"{float(figures['setup_tns_ps']):>12.1f}{float(figures['hold_wns_ps']):>10.1f}"
          f"{float(figures['hold_tns_ps']):>12.1f}{figures['cells']:>9}{unclocked:>10}"
          f"{figures['parasitics_missing']:>7}{figures['clocks']:>12}{figures['seconds']:>8}")

for failure in failures:
    print(f"FLAT FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"FLAT PASS: setup and hold met in {len(rows)} sessions of the flat hierarchy")
