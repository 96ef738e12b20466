# Layout picture of a DEF
# Run as: klayout -zz -r scripts/layout_png.py -rd def_path=FILE -rd png=FILE -rd special=0 -rd lefs="TECH.lef CELLS.lef ..."
import sys

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = special == "1"

# Read the DEF with the LEF views
print(f"layout_png: reading {def_path}", flush=True)
view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write the picture
view.save_image(png, 1600, 1100)
print(f"layout_png: wrote {png}", flush=True)
sys.exit(0)
