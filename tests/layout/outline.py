# Outline, utilization and channel check

import argparse
import os
import re
import subprocess
import sys

import odb

parser = argparse.ArgumentParser(description="Hold both levels to their outline, starting utilization and channel targets.")
parser.add_argument("--tile-build", default="build/farrow_tile", help="folder of the tile's floorplan and placed databases")
parser.add_argument("--top-placed", default="build/roach_tsc/5_place.odb", help="the top's placed database, beside its floorplan")
parser.add_argument("--tile-db", required=True, help="the tile's final database")
parser.add_argument("--top-db", required=True, help="the top's final database")
parser.add_argument("--tile-aspect", type=float, default=2.0, help="height over width")
parser.add_argument("--top-aspect", type=float, default=2.0, help="width over height")
parser.add_argument("--aspect-tolerance", type=float, default=0.1)
parser.add_argument("--max-channel", type=float, default=12.0)
parser.add_argument("--openroad", default="openroad")
args = parser.parse_args()

failures = []


def check(passed, text):
    print(f"OUTLINE {'pass' if passed else 'FAIL'}: {text}")
    if not passed:
        failures.append(text)


def floorplan_check(script, arguments, judged):
    # The flow's own checks also cover pins, supplies, scan and SRAMs. Only
    # their utilization, outline and channel lines are judged here, because
    # tile-check and top-check own the rest.
    command = [args.openroad, "-python", "-exit", script] + arguments
    print(f"OUTLINE running {' '.join(command)}")
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK ")]
    taken = [line for line in lines if re.match(judged, line.split(": ", 1)[-1])]
    for line in taken:
        check(line.startswith("CHECK pass"), f"{script}: {line.split(': ', 1)[1]}")
    if not taken:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        check(False, f"{script} gave no line that matches {judged} (exit {result.returncode})")
    print(f"OUTLINE {len(lines) - len(taken)} other lines of {script} are not judged here")


def load(path):
    print(f"OUTLINE reading {path}")
    if not os.path.exists(path):
        check(False, f"missing database {path}")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        check(False, f"{path} holds no design")
        return None
    return chip.getBlock()


# Starting utilization and outline in the flow's own checks
floorplan_check("flow/farrow_tile/check_floorplan.py", ["--build", args.tile_build],
                r"floorplan utilization|outline ")
floorplan_check("flow/roach_tsc/check_floorplan.py", [args.top_placed],
                r"floorplan utilization|outline |16 tiles|tiles stand in|channels between|central channel [0-9]")

# Outline of the final tile
tile = load(args.tile_db)
if tile is not None:
    dbu = tile.getDbUnitsPerMicron()
    die = tile.getDieArea()
    aspect = die.dy() / die.dx()
    check(abs(aspect - args.tile_aspect) <= args.aspect_tolerance * args.tile_aspect,
          f"final tile {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, height over width {aspect:.2f}, "
          f"target {args.tile_aspect:.1f}")

# Outline of the final top
top = load(args.top_db)
if top is not None:
    dbu = top.getDbUnitsPerMicron()
    die = top.getDieArea()
    ratio = die.dx() / die.dy()
    check(abs(ratio - args.top_aspect) <= args.aspect_tolerance * args.top_aspect,
          f"final top {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, width over height {ratio:.2f}, "
          f"target {args.top_aspect:.1f}")
    boxes = {inst.getName(): inst.getBBox() for inst in top.getInsts() if inst.getMaster().getName() == "farrow_tile"}
    check(len(boxes) == 16, f"final top holds {len(boxes)} tiles, 16 expected")

    # Compare the tile footprint in the top with the final tile
    if tile is not None and boxes:
        sizes = {(box.getDX(), box.getDY()) for box in boxes.values()}
        tile_die = tile.getDieArea()
        check(sizes == {(tile_die.dx(), tile_die.dy())},
              f"tile footprint in the top {', '.join(f'{w / dbu:.3f} x {h / dbu:.3f}' for w, h in sorted(sizes))} um, "
              f"final tile die {tile_die.dx() / dbu:.3f} x {tile_die.dy() / dbu:.3f} um")

    # Measure the channel from each tile to its east and north neighbours
    # Neighbours are found by overlap, so a tile that is shifted or
    # misaligned still gets its channels measured.
    channels = []
    for name, box in boxes.items():
        for direction in ("east", "north"):
            gaps = []
            for other_name, other in boxes.items():
                if other_name == name:
                    continue
                if direction == "east" and other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin():
                    gaps.append((other.xMin() - box.xMax(), other_name))
                if direction == "north" and other.yMin() >= box.yMax() and other.xMin() < box.xMax() and other.xMax() > box.xMin():
                    gaps.append((other.yMin() - box.yMax(), other_name))
            if gaps:
                gap, other_name = min(gaps)
                channels.append((gap / dbu, name, direction, other_name))
    for gap, name, direction, other_name in sorted(channels, reverse=True)[:4]:
        print(f"OUTLINE   channel {gap:7.3f} um from {name} {direction} to {other_name}")
    if channels:
        widest = max(channels)
        narrowest = min(channels)
        over = sum(1 for channel in channels if channel[0] > args.max_channel)
        check(widest[0] <= args.max_channel and narrowest[0] > 0,
              f"final top {len(channels)} channels between tiles {narrowest[0]:.3f} to {widest[0]:.3f} um, "
              f"at most {args.max_channel:.0f} ({over} over)")
    else:
        check(False, "final top: no channel between tiles found")

if failures:
    print(f"OUTLINE FAIL: {len(failures)} checks failed")
    sys.exit(1)
print("OUTLINE PASS: utilization, outlines and channels met")
