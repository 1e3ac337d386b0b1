# -----------------------------------------------------------------------------
# image.py  Placement or routing picture from a DEF with KLayout
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]
routed = os.environ.get("IMAGE_ROUTES") == "1"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Redrawn as boxes by kind, from the cell outlines, so that the picture does
# not depend on the cells' own layers
kinds = {
    "die": ("#ffffff", "#000000", 1),
    "logic": ("#b8c4d0", "#b8c4d0", 0),
    "flops": ("#3f6fa0", "#3f6fa0", 0),
    "macros": ("#e39a3b", "#a8641a", 0),
    "pins": ("#d62728", "#d62728", 0),
}

# Signal wires by layer, drawn over the cells
wire_layers = {
    "M2": ("#4a78c2", "#4a78c2", 0),
    "M3": ("#3fa34d", "#3fa34d", 0),
    "M4": ("#d9822b", "#d9822b", 0),
    "M5": ("#9b4fb0", "#9b4fb0", 0),
}
if routed:
    kinds = {**{kind: kinds[kind] for kind in ("die", "logic", "flops", "macros")}, **wire_layers, "pins": kinds["pins"]}
    kinds["flops"] = kinds["logic"]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
layers = {kind: picture.layer(number, 0, kind) for number, kind in enumerate(kinds, 1)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    cell = instance.cell
    box = instance.bbox()
    if cell.name.startswith("VIA") or box.empty():
        continue
    if cell.name.startswith("fake"):
        kind = "macros"
    elif cell.name.startswith("SDF"):
        kind = "flops"
    else:
        kind = "logic"
    canvas.shapes(layers[kind]).insert(box)

if routed:
    for index in placed.layer_indexes():
        name = placed.get_info(index).name
        if name in wire_layers:
            canvas.shapes(layers[name]).insert(top.shapes(index))

# Signal pins only: supply pins are straps, far longer than a pin
largest_pin = round(2.0 / placed.dbu)
for index in placed.layer_indexes():
    if placed.get_info(index).name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) < largest_pin:
                canvas.shapes(layers["pins"]).insert(box.enlarged(round(0.2 / placed.dbu)))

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
view.save_image(png_file, 1200, 1120)
