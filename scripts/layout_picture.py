import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG WIDTH HEIGHT [EXTRA_LEF ...]
definition, picture, width, height = sys.argv[1:5]
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/asap7_tech_1x_201209.lef", f"{platform}/asap7sc7p5t_28_L_1x_220121a.lef",
                    f"{platform}/asap7sc7p5t_28_R_1x_220121a.lef", f"{platform}/asap7sc7p5t_28_SL_1x_220121a.lef",
                    f"{platform}/fakeregfile_64x64.lef"] + sys.argv[5:]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
