# GDS stream-out with KLayout

import os
import re
import sys

import pya

design = os.environ["STREAM_DESIGN"]
def_path = os.environ["STREAM_DEF"]
gds_path = os.environ["STREAM_GDS"]
lef_paths = os.environ["STREAM_LEFS"].split()
cell_gds_paths = os.environ["STREAM_CELL_GDS"].split()
allow_empty = re.compile(os.environ["STREAM_ALLOW_EMPTY"])

# Read the DEF with the kit's layer map
# LEF paths are given absolute, since relative ones count from the DEF's folder
# and a wrong one only costs the vias with a warning.
for path in [def_path] + lef_paths + cell_gds_paths:
    if not os.path.isfile(path):
        sys.exit(f"stream: missing {path}")
technology = pya.Technology()
technology.load(os.environ["STREAM_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_path}")
print(f"stream: read {def_path}")

# Replace the LEF abstracts by the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds_paths:
    layout.read(path)
    print(f"stream: merged {path}")

# Keep the top cell's tree only
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Check that every cell has a layout
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout, as expected for a fake macro")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

merged.write(gds_path)
print(f"stream: wrote {gds_path}")
