import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_def, image = sys.argv[1], sys.argv[2]
metals = sys.argv[3].split(",") if len(sys.argv) > 3 else ["M8", "M9"]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef, name + ".lef") for name in (
    "asap7_tech_1x_201209", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
    "fakeram7_256x32", "fakeram_256x128", "fakeram7_64x256")]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
# The grid is drawn only when its own layers are asked for, so that signal
# wiring on M6 and M7 is not hidden under the straps
options.lefdef_config.produce_special_routing = any(metal in ("M8", "M9") for metal in metals)
placed = db.Layout()
placed.read(layout_def, options)
top = placed.top_cell()

# PICTURE LAYERS
# Cells as one merged area, macros, the metal layers asked for (the M8 and M9
# straps unless named) and the pins
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("rma")
layer = {name: picture.layer(number, 0, name) for number, name in enumerate(["cells", "macros"] + metals + ["pins"], 1)}

outline = placed.find_layer(db.LayerInfo("OUTLINE"))
cells = db.Region()
for instance in top.each_inst():
    box = instance.bbox_per_layer(outline)
    if instance.cell.name.startswith("fakeram"):
        canvas.shapes(layer["macros"]).insert(box)
    else:
        cells.insert(box)
canvas.shapes(layer["cells"]).insert(cells.merged())

for index in placed.layer_indexes():
    name = placed.get_info(index).name
    source = {"M4.PIN": "pins", "M5.PIN": "pins"}.get(name, name if name in metals else None)
    if source:
        canvas.shapes(layer[source]).insert(top.shapes(index))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
style = {
    "cells": (0x9ec5e8, 0x5b8db8),
    "macros": (0x606060, 0x303030),
    "M6": (0xc08040, 0xc08040),
    "M7": (0x8050a0, 0x8050a0),
    "M8": (0xe0a040, 0xe0a040),
    "M9": (0xd06030, 0xd06030),
    "pins": (0x208020, 0x208020),
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    fill, frame = style[properties.source_name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.transparent = False
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, 2700, 640)
