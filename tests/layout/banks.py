# Bank slice displacement on the final tile

import argparse
import hashlib
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Report each bank's displacement from its slice and the tile's timing on one database.")
parser.add_argument("--db", required=True, help="the tile's final database")
parser.add_argument("--slices", default="build/farrow_tile/slices.tsv", help="slice table written at placement")
parser.add_argument("--report", required=True, help="the tile's sign-off report.json")
parser.add_argument("--work", required=True, help="folder for the slice report")
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()

failures = []


def check(passed, text):
    print(f"BANKS {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


# Run the placement's slice report on the final database
# slices.py reads 5_place.odb and slices.tsv from the folder that it is
# given, so both are linked into a folder of their own under those names.
os.makedirs(f"{args.work}/reports", exist_ok=True)
for source, name in ((args.db, "5_place.odb"), (args.slices, "slices.tsv")):
    link = f"{args.work}/{name}"
    if os.path.lexists(link):
        os.remove(link)
    if not os.path.exists(source):
        check(False, f"missing input {source}")
        continue
    os.symlink(os.path.abspath(source), link)
    print(f"BANKS linked {link} to {source}")
if not failures:
    command = [args.openroad, "-python", "-exit", "flow/farrow_tile/slices.py", args.work]
    print(f"BANKS running {' '.join(command)}")
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith(("[INFO", "OpenROAD", "Features", "This program", "Components"))]
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith(("SLICE PASS", "SLICE FAIL"))]
    check(result.returncode == 0 and verdicts and verdicts[-1].startswith("SLICE PASS"),
          f"slice displacement on {args.db}: {verdicts[-1] if verdicts else 'no verdict, exit ' + str(result.returncode)}")

# Hold the tile to its own sign-off timing on the same database
try:
    with open(args.report) as source:
        report = json.load(source)
except (OSError, ValueError) as error:
    check(False, f"no sign-off report of the tile ({error})")
    report = None
if report is not None:
    inputs = report.get("inputs", {})
    digest = None
    if os.path.exists(args.db):
        with open(args.db, "rb") as database:
            digest = hashlib.sha256(database.read()).hexdigest()
    timed = [path for path, value in inputs.items() if path.endswith(".odb")]
    check(digest is not None and any(inputs[path] == digest for path in timed),
          f"sign-off timed {', '.join(timed) or 'no database'}, the same file as {args.db}")
    slack = report.get("checks", {}).get("slack")
    if slack is None:
        check(False, f"{args.report} has no slack check")
    else:
        figures = report.get("figures", {})
        for side in ("setup", "hold"):
            items = [item for item in slack.get("items", []) if item["name"].startswith(f"{side}/")]
            bad = [item["name"] for item in items if item["status"] != "pass"]
            worst = figures.get(f"{side}_slack_ns")
            shown = f"{1e3 * worst:.1f} ps" if isinstance(worst, (int, float)) else "not reported"
            check(items and not bad, f"tile {side} in {len(items)} modes and corners, worst slack {shown}"
                                     f"{', failing ' + ', '.join(bad) if bad else ''}")

if failures:
    print(f"BANKS FAIL: {len(failures)} checks failed")
    sys.exit(1)
print("BANKS PASS: every bank within its slice, and the tile meets setup and hold")
