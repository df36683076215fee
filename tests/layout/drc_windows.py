# DRC windows over changed cells

import argparse
import collections
import hashlib
import json
import math
import re
import sys
import time
from pathlib import Path

# Window grid of the sign-off tool's DRC draw
WINDOW_UM = 10.0
MARGIN_UM = 0.6
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)

FILL = ("FILLER", "DECAP", "TAPCELL")
COLUMNS = ("instance", "x0", "y0", "x1", "y1")
SHOWN = 8


def fail(text):
    print(f"WINDOWS FAIL: {text}")
    sys.exit(1)


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def names(cells):
    shown = ", ".join(sorted(cells)[:SHOWN])
    return shown + (f" and {len(cells) - SHOWN} more" if len(cells) > SHOWN else "")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(first, second):
    return first[0] >= second[0] and first[1] >= second[1] and first[2] <= second[2] and first[3] <= second[3]


# Changed cells from two databases

def read_instances(path):
    import odb

    print(f"WINDOWS reading {path}")
    if not Path(path).is_file():
        fail(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    instances = {}
    for instance in block.getInsts():
        box = instance.getBBox()
        instances[instance.getName()] = (instance.getMaster().getName(), instance.isPlaced(),
                                         tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    print(f"WINDOWS {len(instances)} instances, die {die.xMax() / units:.3f} x {die.yMax() / units:.3f} um")

    # Free each database before the next is read, so that one session holds one at a time
    odb.dbDatabase.destroy(database)
    return instances


def list_cells(argv):
    parser = argparse.ArgumentParser(prog="drc_windows.py cells",
                                     description="List the instances that a change added to a database, with their placed boxes.")
    parser.add_argument("--start", required=True, help="database before the change")
    parser.add_argument("--final", required=True, help="database after the change")
    parser.add_argument("--out", required=True, help="table of changed cells to write")
    parser.add_argument("--resized", action="store_true", help="also list instances whose master changed")
    args = parser.parse_args(argv)

    start = read_instances(args.start)
    final = read_instances(args.final)

    # Sort out the changed instances
    changed = []
    fill = 0
    for name, (master, placed, box) in final.items():
        if name in start and (not args.resized or start[name][0] == master):
            continue
        if name.startswith(FILL) or master.startswith(FILL):
            fill += 1
            continue
        if not placed:
            fail(f"changed instance {name} ({master}) is not placed")
        changed.append((name, box, master, "added" if name not in start else f"resized from {start[name][0]}"))
    added = sum(1 for entry in changed if entry[3] == "added")
    print(f"WINDOWS {added} instances added, {len(changed) - added} resized"
          f"{'' if args.resized else ' (not asked for)'}, {fill} fill, decap and tap instances left out")
    if not changed:
        fail(f"no instance of {args.final} is new{' or resized' if args.resized else ''} against {args.start}")

    # Write the table
    with open(args.out, "w") as table:
        table.write("\t".join(COLUMNS + ("master", "change")) + "\n")
        for name, box, master, change in changed:
            table.write("\t".join([name] + [f"{value:.3f}" for value in box] + [master, change]) + "\n")
    print(f"WINDOWS wrote {plural(len(changed), 'changed cell')} to {args.out}")


# Windows of one draw

def read_clip(path, klayout):
    layout = klayout.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} is not a readable GDS: {str(error)[:200]}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        fail(f"{path} should hold one top cell with shapes, it holds {[cell.name for cell in tops]}")
    top = tops[0]

    # Bound the window by the clip's vias
    # The clip's bounding box is the die, since the sign-off writes whole every shape that touches
    # the window and its margin, the die boundary and full-height straps too. Every via touches
    # the enlarged window, so the vias' rightmost left edge and leftmost right edge pin it down.
    left = bottom = -math.inf
    right = upper = math.inf
    vias = 0
    for number in VIA_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            left, bottom = max(left, box.left), max(bottom, box.bottom)
            right, upper = min(right, box.right), min(upper, box.top)
            vias += 1
    if not vias:
        fail(f"{path} holds no via, so its window cannot be placed")
    return top.name, top.dbbox(), [value * layout.dbu for value in (left, bottom, right, upper)]


def fitting(edges, lowest, highest):
    # Keep the grid squares whose enlarged span touches every via
    tolerance = 0.001
    return [index for index in range(len(edges) - 1)
            if edges[index] - MARGIN_UM <= highest + tolerance and edges[index + 1] + MARGIN_UM >= lowest - tolerance]


def square_box(draw, square):
    column, row = square
    return (draw["column_edges"][column], draw["row_edges"][row], draw["column_edges"][column + 1], draw["row_edges"][row + 1])


def grid_span(edges, low, high):
    step = (edges[-1] - edges[0]) / (len(edges) - 1)
    return range(max(0, int((low - edges[0]) / step) - 1), min(len(edges) - 1, int((high - edges[0]) / step) + 2))


def grid_squares(box, draw):
    # List the grid squares near a box, one square wider on each side
    columns = grid_span(draw["column_edges"], box[0], box[2])
    rows = grid_span(draw["row_edges"], box[1], box[3])
    return [(column, row) for column in columns for row in rows]


def read_draw(folder):
    import klayout.db as klayout

    if not Path(folder).is_dir():
        fail(f"missing DRC folder {folder}")
    files = sorted(Path(folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not files:
        fail(f"{folder} holds no window*.gds")
    print(f"WINDOWS reading {plural(len(files), 'clip')} in {folder}")

    draw = {"folder": folder, "windows": {}}
    started = time.time()
    for count, path in enumerate(files, 1):
        top, box, (left, bottom, right, upper) = read_clip(path, klayout)

        # Rebuild the die's grid from the first clip
        if not draw["windows"]:
            columns = math.ceil(box.width() / WINDOW_UM)
            rows = math.ceil(box.height() / WINDOW_UM)
            draw.update(top=top, outline=box,
                        column_edges=[box.left + box.width() * index / columns for index in range(columns + 1)],
                        row_edges=[box.bottom + box.height() * index / rows for index in range(rows + 1)])
            print(f"WINDOWS {top} die {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                  f"grid of {columns} x {rows} = {columns * rows} windows")
        elif (top, box) != (draw["top"], draw["outline"]):
            fail(f"{path} holds {top} over {box}, the first clip {draw['top']} over {draw['outline']}")

        # Place the clip on the grid
        column = fitting(draw["column_edges"], left, right)
        row = fitting(draw["row_edges"], bottom, upper)
        if len(column) != 1 or len(row) != 1:
            fail(f"{path} fits {plural(len(column), 'column')} and {plural(len(row), 'row')} of the grid, one of each expected")
        square = (column[0], row[0])
        if square in draw["windows"]:
            fail(f"{path} and window{draw['windows'][square][0]} take the same grid square {square}")
        draw["windows"][square] = (int(re.sub(r"\D", "", path.stem)), square_box(draw, square))
        if count % 50 == 0 or count == len(files):
            print(f"WINDOWS   {count} of {len(files)} clips placed, {time.time() - started:.0f} s")
    return draw


def read_report(folder):
    report = Path(folder).parent / "report.json"
    if not report.is_file():
        return None, {}
    return report, json.loads(report.read_text())


def check_note(draw):
    # Compare the count with the sign-off's own note on its draw
    report, content = read_report(draw["folder"])
    count, total = len(draw["windows"]), (len(draw["column_edges"]) - 1) * (len(draw["row_edges"]) - 1)
    notes = content.get("checks", {}).get("drc", {}).get("notes", [])
    found = [match for match in (re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes) if match]
    if not found:
        print(f"WINDOWS no sign-off report beside {draw['folder']} notes a window count, {count} of {total} not compared")
        return
    noted = (int(found[0].group(1)), int(found[0].group(2)))
    if noted != (count, total):
        fail(f"{report} notes {noted[0]} of {noted[1]} windows, the folder holds {count} of {total}")
    print(f"WINDOWS {count} of {total} windows, as {report} notes")


def check_markers(draw):
    # Confirm the rebuilt windows by the markers the sign-off kept, which all touch a window
    path = Path(draw["folder"]) / "violations.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the markers that confirm the windows: {error}")
    markers = [tuple(float(value) for value in line.split()[1:5]) for line in lines if len(line.split()) == 5]
    if not markers:
        fail(f"{path} holds no marker to confirm the windows by")

    outside, marked = [], set()
    for marker in markers:
        hits = [draw["windows"][square] for square in grid_squares(marker, draw) if square in draw["windows"]]
        hits = [index for index, box in hits if touches(marker, box)]
        marked.update(hits)
        if not hits:
            outside.append(marker)
    print(f"WINDOWS {len(markers) - len(outside)} of {len(markers)} markers in violations.txt touch a rebuilt window, "
          f"{len(marked)} of {len(draw['windows'])} windows hold markers")
    if outside:
        fail(f"{len(outside)} markers of {path} lie in no rebuilt window, first {outside[0]}: the grid is not the sign-off's")


# Changed cells in the layout

def read_cells(path):
    print(f"WINDOWS reading {path}")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the cell table: {error}")
    header = lines[0].split("\t") if lines else []
    if any(column not in header for column in COLUMNS):
        fail(f"{path} must have the columns {', '.join(COLUMNS)}, its header is {header}")
    cells, masters = {}, {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = dict(zip(header, line.split("\t")))
        try:
            box = tuple(float(fields[column]) for column in COLUMNS[1:])
        except (KeyError, ValueError):
            fail(f"{path} line {number} is not a cell with a box: {line!r}")
        if box[0] >= box[2] or box[1] >= box[3]:
            fail(f"{path} line {number}: {fields['instance']} has an empty box {box}")
        cells[fields["instance"]] = box
        masters[fields["instance"]] = fields.get("master")
    if not cells:
        fail(f"{path} lists no cells")
    print(f"WINDOWS {plural(len(cells), 'changed cell')}")
    return cells, masters


def digest(path):
    fingerprint = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            fingerprint.update(chunk)
    return fingerprint.hexdigest()


def find_layout(draws, given):
    # Take the top's GDS as given, else the biggest GDS that the first draw's sign-off report names
    if given:
        candidates = [Path(given)]
    else:
        report, content = read_report(draws[0]["folder"])
        candidates = [Path(path) for path in content.get("inputs", {}) if path.endswith(".gds")]
        candidates = sorted((path for path in candidates if path.is_file()), key=lambda path: path.stat().st_size, reverse=True)
        if not candidates:
            fail(f"no sign-off report beside {draws[0]['folder']} names a GDS found from {Path.cwd()}: give --gds")
    for path in candidates:
        layout = read_layout(path)
        top = layout.cell(draws[0]["top"])
        if top is not None and top.dbbox() == draws[0]["outline"]:
            return path, layout
        print(f"WINDOWS {path} holds no {draws[0]['top']} over {draws[0]['outline']}")
    fail(f"no GDS of {draws[0]['top']} over the clips' die: give --gds")


def read_layout(path):
    import klayout.db as klayout

    print(f"WINDOWS reading {path}")
    if not Path(path).is_file():
        fail(f"missing GDS {path}")
    layout = klayout.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} is not a readable GDS: {str(error)[:200]}")
    return layout


def check_source(draw, path, fingerprint):
    # Confirm that the sign-off cut the draw from this GDS
    report, content = read_report(draw["folder"])
    if report is None:
        print(f"WINDOWS no sign-off report beside {draw['folder']}, its source GDS not confirmed")
        return
    if fingerprint not in content.get("inputs", {}).values():
        fail(f"{report} names no GDS with the digest of {path}: the draw {draw['name']} was cut from another layout")
    print(f"WINDOWS draw {draw['name']} was cut from {path}, as {report} names its digest")


def check_cells(layout, top_name, cells, masters):
    import klayout.db as klayout

    # Index the top's instances by origin
    origins = collections.defaultdict(list)
    for instance in layout.cell(top_name).each_inst():
        transform = instance.dtrans
        origins[round(transform.disp.x, 3), round(transform.disp.y, 3)].append((instance.cell.name, transform))

    # Find each changed cell on its box, either way round
    missing = []
    for cell, (x0, y0, x1, y1) in cells.items():
        wanted = tuple(round(value, 3) for value in (x0, y0, x1, y1))
        sizes = (klayout.DBox(0, 0, x1 - x0, y1 - y0), klayout.DBox(0, 0, y1 - y0, x1 - x0))
        found = False
        for corner in ((x0, y0), (x0, y1), (x1, y0), (x1, y1)):
            for master, transform in origins.get((round(corner[0], 3), round(corner[1], 3)), []):
                if masters[cell] not in (None, master):
                    continue
                for size in sizes:
                    box = transform * size
                    found = found or tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top)) == wanted
        if not found:
            missing.append(cell)
    if missing:
        fail(f"{len(missing)} of {len(cells)} changed cells have no instance"
             f"{' of their master' if any(masters.values()) else ''} on their box in the layout: {names(missing)}")
    print(f"WINDOWS all {len(cells)} changed cells sit on their boxes in the layout"
          f"{' as their masters' if all(masters.values()) else ''}")


# Coverage over the draws

def draw_name(folder):
    path = Path(folder).resolve()
    return path.parent.name if path.name == "drc" else path.name


def cover(draw, cells):
    covered, wholly = set(), set()
    held = collections.defaultdict(list)
    for cell, box in cells.items():
        squares = [square for square in grid_squares(box, draw) if overlaps(box, square_box(draw, square))]
        drawn = [square for square in squares if square in draw["windows"]]
        for square in drawn:
            held[square].append(cell)
        if drawn:
            covered.add(cell)
        if drawn and len(drawn) == len(squares):
            wholly.add(cell)

    # Report the windows over changed cells
    for square in sorted(held, key=lambda square: draw["windows"][square][0]):
        index, box = draw["windows"][square]
        whole = sum(1 for cell in held[square] if inside(cells[cell], box))
        print(f"WINDOWS {draw['name']} window{index} ({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f}), "
              f"column {square[0]} row {square[1]}: {plural(len(held[square]), 'changed cell')}, {whole} wholly inside")
    print(f"WINDOWS {draw['name']}: {len(draw['windows'])} windows, {len(held)} over changed cells; "
          f"{len(covered)} of {len(cells)} changed cells lie in a window, {len(wholly)} of them wholly in the draw's "
          f"windows and {len(covered) - len(wholly)} partly; {len(cells) - len(covered)} outside every window")
    draw["covered"] = covered
    draw["holding"] = sorted(index for index, _ in (draw["windows"][square] for square in held))


def cover_cells(argv):
    parser = argparse.ArgumentParser(description="Tell which DRC windows of each sign-off draw hold the cells of a change.")
    parser.add_argument("--drc", action="append", required=True, help="a sign-off run's drc folder, once per draw")
    parser.add_argument("--cells", required=True, help="table of changed cells with their boxes in um")
    parser.add_argument("--label", help="name of the change, the table's name unless given")
    parser.add_argument("--gds", help="the top's GDS the draws were cut from, found through the sign-off report unless given")
    parser.add_argument("--require-all", action="store_true", help="fail unless the draws together cover every changed cell")
    args = parser.parse_args(argv)
    label = args.label or Path(args.cells).stem
    started = time.time()

    cells, masters = read_cells(args.cells)

    # Rebuild and confirm each draw's windows
    draws = []
    for folder in args.drc:
        draw = read_draw(folder)
        draw["name"] = draw_name(folder)
        if any(other["name"] == draw["name"] for other in draws):
            draw["name"] = str(folder)
        check_note(draw)
        check_markers(draw)
        if draws and (draw["top"], draw["outline"]) != (draws[0]["top"], draws[0]["outline"]):
            fail(f"{folder} holds {draw['top']} over {draw['outline']}, unlike {draws[0]['folder']}")
        draws.append(draw)

    # Find the changed cells in the layout of the draws
    path, layout = find_layout(draws, args.gds)
    fingerprint = digest(path)
    for draw in draws:
        check_source(draw, path, fingerprint)
    check_cells(layout, draws[0]["top"], cells, masters)

    # Cover the changed cells in each draw
    for draw in draws:
        cover(draw, cells)

    # Judge the draws together
    uncovered = set(cells) - set().union(*(draw["covered"] for draw in draws))
    print(f"WINDOWS {len(uncovered)} of {len(cells)} changed cells lie in no window of any draw"
          + (f": {names(uncovered)}" if uncovered else ""))
    for draw in draws:
        print(f"WINDOWS {label} in draw {draw['name']}: {len(draw['covered'])} of {len(cells)} changed cells in "
              f"{len(draw['holding'])} of {len(draw['windows'])} windows "
              f"({', '.join(f'window{index}' for index in draw['holding']) or 'none'})")
    print(f"WINDOWS checked in {time.time() - started:.0f} s")
    if args.require_all and uncovered:
        fail(f"{label}: {len(uncovered)} changed cells lie in no window of the {plural(len(draws), 'draw')}")
    if not any(draw["covered"] for draw in draws):
        fail(f"{label}: no window of the {plural(len(draws), 'draw')} holds a changed cell")
    print(f"WINDOWS PASS: {label}: {len(cells) - len(uncovered)} of {len(cells)} changed cells lie in a window "
          f"of the {plural(len(draws), 'draw')}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["cells"]:
        list_cells(sys.argv[2:])
    else:
        cover_cells(sys.argv[1:])
