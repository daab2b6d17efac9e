# ==============================================================================
# picture.py
# Picture of the final layout
# ==============================================================================
#
# Usage: python picture.py DEF PNG WIDTH

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------

sizes = {}
for lef_file in lef_files[1:]:
    with open(lef_file) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if found:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Signal routing only, so that the supply mesh does not cover the cells.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_lef_labels = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell and SRAM becomes a box in the top cell, and the instances go.
# Fill, decap and tap cells are left out, so that empty rows stay white.
cell_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name in sizes and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
        box = instance.dcplx_trans * db.DBox(0, 0, *sizes[name])
        top.shapes(macro_layer if name.startswith("fakeram") else cell_layer).insert(box)
    instance.delete()
if top.shapes(macro_layer).is_empty() or top.shapes(cell_layer).is_empty():
    sys.exit("picture: no SRAMs or no cells found in " + def_file)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()

# Layers later in the list are drawn on top.
sources = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    sources[info.name] = "%d/%d" % (info.layer, info.datatype)
sources.update({"cells": "1000/0", "macros": "1001/0"})
for name, color, dither in (("cells",  0xb8b8b8, 0),
                            ("macros", 0x2f5597, 0),
                            ("M7",     0xc00000, 1),
                            ("OUTLINE", 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = sources[name]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(image_file, width, height)
