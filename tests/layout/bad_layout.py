# Bad layout databases for the layout checks

import argparse
import csv
import os

import odb

parser = argparse.ArgumentParser(description="Write a deliberately bad copy of a layout database.")
commands = parser.add_subparsers(dest="command", required=True)
channel = commands.add_parser("channel", help="widen the channel between tile columns 3 and 4")
channel.add_argument("build", help="folder with the top's 3_floorplan.odb and 5_place.odb")
channel.add_argument("out")
channel.add_argument("--widen-um", type=float, default=3.0)
bank = commands.add_parser("bank", help="move one flop of a bank off its slice")
bank.add_argument("database")
bank.add_argument("slices")
bank.add_argument("out")
bank.add_argument("--bank", default="horner_2")
bank.add_argument("--move-um", type=float, default=2.0)
args = parser.parse_args()


def move(inst, dx):
    # A fixed instance refuses a new origin, so it is freed and fixed again
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y)
    inst.setPlacementStatus(status)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


if args.command == "channel":
    # Shift the east half of the tile array, in the floorplan and the placement
    os.makedirs(args.out, exist_ok=True)
    for stage in ("3_floorplan", "5_place"):
        db, block = load(f"{args.build}/{stage}.odb")
        shift = int(args.widen_um * block.getDbUnitsPerMicron())
        tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "farrow_tile"]
        columns = sorted({inst.getLocation()[0] for inst in tiles})
        moved = 0
        for inst in tiles:
            if inst.getLocation()[0] >= columns[len(columns) // 2]:
                move(inst, shift)
                moved += 1
        odb.write_db(db, f"{args.out}/{stage}.odb")
        print(f"BAD {stage}: {moved} of {len(tiles)} tiles moved {args.widen_um} um east, written to {args.out}/{stage}.odb")

elif args.command == "bank":
    # Move the bank's first flop along its row
    db, block = load(args.database)
    with open(args.slices) as table:
        row = next(entry for entry in csv.DictReader(table, delimiter="\t") if entry["bank"] == args.bank)
    move(block.findInst(row["instance"]), int(args.move_um * block.getDbUnitsPerMicron()))
    odb.write_db(db, args.out)
    print(f"BAD {row['instance']} of bank {args.bank} moved {args.move_um} um east, written to {args.out}")
