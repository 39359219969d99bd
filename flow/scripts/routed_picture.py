import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture_file = sys.argv[1], sys.argv[2]

# LAYERS
# Only the top cell's signal wires on Metal2 to Metal4 are drawn. The supply straps on Metal5 and
# TopMetal1 and the macros' own metal would cover them.
layers = {
    (10, 0): 0x1f77b4,   # Metal2
    (30, 0): 0xd62728,   # Metal3
    (50, 0): 0x2ca02c,   # Metal4
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.set_config("cell-box-visible", "false")
view.min_hier_levels = 0
view.max_hier_levels = 1
view.clear_layers()
for (layer, datatype), colour in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture_file, 1200, 620)
