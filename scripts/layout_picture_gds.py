import sys
import klayout.db as db
import klayout.lay as lay

# usage: layout_picture_gds.py GDS PNG WIDTH HEIGHT
# routing layers of the streamed layout, M2 to M7, so that the wiring shows rather than the filled rows
layout_file, picture, width, height = sys.argv[1:5]
layers = [(20, "#606060"), (30, "#2060ff"), (40, "#20c020"), (50, "#ff8000"), (60, "#c02080"), (70, "#e0e000")]
view = lay.LayoutView()
view.load_layout(layout_file, True)
view.max_hier()
view.clear_layers()
for number, color in layers:
    for datatype in (0,):
        node = lay.LayerProperties()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = int(color[1:7], 16)
        node.frame_color = int(color[1:7], 16)
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(picture, int(width), int(height))
