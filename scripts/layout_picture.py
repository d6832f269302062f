#!/usr/bin/env python3
"""Writes the layout picture of a DEF or GDS (run with $PYTHON_EXE, which has the klayout module)."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("layout", help="DEF (read with the kit's LEFs) or GDS")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

options = db.LoadLayoutOptions()
if args.layout.endswith(".def"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    options.lefdef_config.lef_files = [
        os.path.join(platform, name)
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
    ]
    options.lefdef_config.produce_obstructions = True
    options.lefdef_config.produce_cell_outlines = False
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_pin_names = False
    options.lefdef_config.produce_lef_pins = False

view = lay.LayoutView()
view.load_layout(args.layout, options, True)
view.max_hier()
view.add_missing_layers()

# Only the upper metals and the grid show the floorplan at this scale
shown = ("Metal4", "Metal5", "TopMetal1", "50/0", "67/0", "126/0", "30/0")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.startswith(shown)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
height = int(args.width / 1.6) + 20
view.save_image(args.png, args.width, height)
print(f"layout_picture: {args.png}, {args.width} x {height} pixels")
