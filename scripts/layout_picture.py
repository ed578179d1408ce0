# ============================================================================
# layout_picture.py
# Renders a placed or routed DEF as a small PNG
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Inputs
def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]
layer_props = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 1
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()

# Picture
view.save_image(png_file, 900, 750)
