# -----------------------------------------------------------------------------
# image.py  ECO top picture with the ECO's cells marked
# -----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, part_cell, prefix, *lef_files = sys.argv[1:]

# Partition size from its abstract
part_size = None
for lef_file in lef_files:
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % part_cell, open(lef_file).read(), re.S)
    if found:
        part_size = [float(value) for value in found.groups()]
if part_size is None:
    sys.exit(f"image.py: no LEF gives the size of {part_cell}")

# Die, partitions, cells and ECO cells from the DEF alone
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \)", components, re.M)

kinds = {
    "die": ("#ffffff", "#000000", 1),
    "partitions": ("#f3d9b1", "#a8641a", 0),
    "cells": ("#d8dde2", "#d8dde2", 0),
    "eco": ("#d62728", "#d62728", 0),
}
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("rf_cluster")
layers = {kind: picture.layer(number, 0, kind) for number, kind in enumerate(kinds, 1)}
canvas.shapes(layers["die"]).insert(db.Box(*die))

# ECO cells are drawn as 2 um squares so that they show at the die's scale
marker = units
eco_count = 0
for name, master, x, y in placed:
    x, y = int(x), int(y)
    if master == part_cell:
        box = db.Box(x, y, x + round(part_size[0] * units), y + round(part_size[1] * units))
        canvas.shapes(layers["partitions"]).insert(box)
    elif name.startswith(prefix):
        canvas.shapes(layers["eco"]).insert(db.Box(x - marker, y - marker, x + marker, y + marker))
        eco_count += 1
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        canvas.shapes(layers["cells"]).insert(db.Box(x, y, x + units // 4, y + units // 4))
if not eco_count:
    sys.exit(f"image.py: no cell named {prefix}* in {def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, (fill, frame, dither) in kinds.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(kinds).index(kind) + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 2000, 1000)
print(f"image.py: {eco_count} cells named {prefix}* marked")
