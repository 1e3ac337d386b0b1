# -----------------------------------------------------------------------------
# gds.py  GDS of a routed DEF merged with the kit's cells
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

# The platform's technology gives the layer map. Its LEF paths are relative
# to the folder of the DEF, so the LEFs are named here instead.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds.py: no cell {arguments.top} in {arguments.def_file}")

# Cells keep only their name from the LEF, and take their layout from the
# kit's GDS. Vias that the DEF defines stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in arguments.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(top)

# A cell left empty is an error, except the SRAMs, which have no layout in
# the kit and stay black boxes
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds.py: {cell.name} left empty, as allowed")
        else:
            print(f"gds.py: {cell.name} has no layout")
            errors += 1
for cell in merged.top_cells():
    if cell.name != arguments.top:
        print(f"gds.py: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds.py: {errors} errors")

merged.write(arguments.out)
print(f"gds.py: {arguments.out}, {merged.cells()} cells")
