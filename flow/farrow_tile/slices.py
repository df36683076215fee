# Bank slice displacement report

import csv
import math
import sys

import odb

LIMIT_UM = 1.5

build = sys.argv[1] if len(sys.argv) > 1 else "build/farrow_tile"
print(f"SLICE reading {build}/5_place.odb and {build}/slices.tsv")
db = odb.dbDatabase.create()
odb.read_db(db, f"{build}/5_place.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Compare each flop with its slice
banks = {}
order = []
with open(f"{build}/slices.tsv") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        bank = row["bank"]
        if bank not in banks:
            banks[bank] = {"flops": 0, "worst": 0.0, "worst_flop": "", "missing": 0}
            order.append(bank)
        entry = banks[bank]
        entry["flops"] += 1
        inst = block.findInst(row["instance"])
        if inst is None:
            entry["missing"] += 1
            continue
        x, y = inst.getLocation()
        moved = math.hypot(x / dbu - float(row["x_um"]), y / dbu - float(row["y_um"]))
        if moved > entry["worst"]:
            entry["worst"] = moved
            entry["worst_flop"] = row["instance"]

# Report each bank
failed = False
lines = [f"{'bank':<18}{'flops':>7}{'largest displacement um':>26}  worst flop"]
for bank in order:
    entry = banks[bank]
    bad = entry["worst"] > LIMIT_UM or entry["missing"] > 0
    failed |= bad
    note = f"  {entry['missing']} missing" if entry["missing"] else ""
    lines.append(f"{bank:<18}{entry['flops']:>7}{entry['worst']:>26.3f}  {entry['worst_flop']}{note}{'  OVER' if bad else ''}")
report = "\n".join(lines)
print(report)
with open(f"{build}/reports/slices.rpt", "w") as out:
    out.write(f"Largest flop displacement from its slice after detailed placement, limit {LIMIT_UM} um\n\n")
    out.write(report + "\n")

if failed:
    print(f"SLICE FAIL: a bank moved more than {LIMIT_UM} um or lost a flop")
    sys.exit(1)
print(f"SLICE PASS: every bank within {LIMIT_UM} um")
