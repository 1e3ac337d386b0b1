# -----------------------------------------------------------------------------
# image.py  Cluster top picture with partitions, trunks and wires
# -----------------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, part_cell, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Boxes by kind from the instance outlines, wires by layer over them. The
# trunk repeaters and delay stages are drawn large so that they show at the
# scale of the die.
kinds = {
    "die": ("#ffffff", "#000000", 1),
    "partitions": ("#f3d9b1", "#a8641a", 0),
    "cells": ("#c8d0d8", "#c8d0d8", 0),
    "M2": ("#4a78c2", "#4a78c2", 0),
    "M3": ("#3fa34d", "#3fa34d", 0),
    "M4": ("#d9822b", "#d9822b", 0),
    "M5": ("#9b4fb0", "#9b4fb0", 0),
    "M6": ("#17becf", "#17becf", 0),
    "M7": ("#8c564b", "#8c564b", 0),
    "trunk": ("#d62728", "#d62728", 0),
}
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(number, 0, kind) for number, kind in enumerate(kinds, 1)}

canvas.shapes(layers["die"]).insert(top.bbox())
marker = round(1.5 / placed.dbu)
for instance in top.each_inst():
    cell = instance.cell
    box = instance.bbox()
    if cell.name.startswith("VIA") or box.empty():
        continue
    canvas.shapes(layers["cells"]).insert(box)

for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name in kinds:
        canvas.shapes(layers[name]).insert(top.shapes(index))

# The partition's outline from its LEF, since its abstract has no layout
part_size = None
for lef_file in lef_files:
    with open(lef_file) as lef_text:
        text = lef_text.read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % part_cell, text, re.S)
    if found:
        part_size = [round(float(value) / placed.dbu) for value in found.groups()]
if part_size is None:
    sys.exit(f"image.py: no LEF gives the size of {part_cell}")

# Partitions, trunk and delay cells from the DEF's component list, whose
# coordinates are in the same database units
with open(def_file) as def_text:
    in_components = False
    for line in def_text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            words = line.split()
            if words[2] == part_cell and "(" in words:
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                canvas.shapes(layers["partitions"]).insert(db.Box(x, y, x + part_size[0], y + part_size[1]))
            trunk = "_rep_" in words[1] or any(part in words[1] for part in ("_head", "_coarse", "_fine"))
            if trunk and "(" in words:
                at = words.index("(")
                x, y = int(words[at + 1]), int(words[at + 2])
                canvas.shapes(layers["trunk"]).insert(db.Box(x - marker, y - marker, x + marker, y + marker))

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
