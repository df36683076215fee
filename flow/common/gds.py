# GDS merge
#
# Usage: klayout -b -r gds.py -rd design=NAME -rd def_file=FILE -rd out=FILE
#          -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" [-rd allow_empty=REGEX]

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = design  # noqa: F821 (set by -rd)
lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
gds_files = [os.path.abspath(path) for path in gds.split()]  # noqa: F821
empty_allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None  # noqa: F821

# Take the layer map from the platform's technology
# The LEF paths are given whole, since KLayout reads the technology's own
# LEF paths relative to the DEF's folder and silently drops the vias when
# they do not resolve.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the routed design
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)
if top is None:
    sys.exit(f"GDS: the DEF holds no cell {design}")
print(f"GDS read {def_file} with {len(lef_files)} LEF files")  # noqa: F821

# Empty the abstract cells, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the cell and macro layouts
for path in gds_files:
    layout.read(path)
    print(f"GDS merged {path}")

# Copy the design's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(layout.cell(design))

# Refuse empty or orphan cells
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"GDS note: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"GDS error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"GDS error: {cell.name} is an orphan cell")
        errors += 1
if errors:
    sys.exit(f"GDS FAILED with {errors} errors")

# Write without timestamps, so that a rebuild gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(out, save)  # noqa: F821
print(f"GDS written to {out} with {merged.cells()} cells")  # noqa: F821
