# SLVT share of cells

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="Count the SLVT share of standard cells in the layout netlists.")
parser.add_argument("--top", required=True, help="netlist of roach_tsc")
parser.add_argument("--tile", required=True, help="netlist of farrow_tile")
parser.add_argument("--limit-pct", type=float, default=35.0)
args = parser.parse_args()

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def masters(path):
    counts = collections.Counter()
    print(f"SLVT reading {path}")
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def flavors(counts):
    # RVT cells, which only the power recovery places, count with the LVT ones
    slvt = sum(n for name, n in counts.items() if name.endswith("_ASAP7_75t_SL"))
    lvt = sum(n for name, n in counts.items() if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R")))
    other = {name: n for name, n in counts.items() if not name.endswith(("_ASAP7_75t_SL", "_ASAP7_75t_L", "_ASAP7_75t_R"))}
    return slvt, lvt, other


failures = []


def judge(label, slvt, cells):
    share = 100.0 * slvt / cells if cells else float("nan")
    passed = cells > 0 and share <= args.limit_pct
    print(f"SLVT {'pass' if passed else 'FAIL'}: {label} {slvt} SLVT of {cells} cells, {share:.2f}%, at most {args.limit_pct:.0f}%")
    if not passed:
        failures.append(label)


try:
    top = masters(args.top)
    tile = masters(args.tile)
except OSError as error:
    print(f"SLVT FAIL: missing netlist ({error})")
    sys.exit(1)
top_slvt, top_lvt, top_other = flavors(top)
tile_slvt, tile_lvt, tile_other = flavors(tile)

# Count the tiles and reject unknown cells
tiles = top_other.pop("farrow_tile", 0)
srams = top_other.pop("fakeram_256x64", 0)
print(f"SLVT the top holds {tiles} tiles and {srams} SRAMs")
for label, other in (("top", top_other), ("tile", tile_other)):
    if other:
        print(f"SLVT FAIL: the {label} netlist has cells of no known flavor: {dict(list(other.items())[:5])}")
        failures.append(f"{label} unknown cells")
if tiles != 16:
    print(f"SLVT FAIL: expected 16 tiles in the top, found {tiles}")
    failures.append("tile count")

# Judge each level and the whole block
judge("top", top_slvt, top_slvt + top_lvt)
judge("tile", tile_slvt, tile_slvt + tile_lvt)
judge(f"top and {tiles} tiles", top_slvt + tiles * tile_slvt, top_slvt + top_lvt + tiles * (tile_slvt + tile_lvt))

if failures:
    print(f"SLVT FAIL: {len(failures)} checks failed")
    sys.exit(1)
print(f"SLVT PASS: every level and the whole block at most {args.limit_pct:.0f}% SLVT")
