# ===========================================================================
# layout_image.py : picture of a placed DEF with KLayout
# ===========================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lef_files = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

# Cells and blockages only: the supply mesh would cover them
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, "", True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1150)
