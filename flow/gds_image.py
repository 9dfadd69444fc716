# Picture of a routed level, drawn by KLayout from its GDS
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture = sys.argv[1:]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()

# Routing layers of the kit, by GDS layer and datatype, lowest first
colors = {
    (8, 0): 0x9aa6b8,
    (10, 0): 0x4a7fd0,
    (30, 0): 0x3aa35a,
    (50, 0): 0xd8a020,
    (67, 0): 0xc83c3c,
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    if key in colors:
        properties.fill_color = colors[key]
        properties.frame_color = colors[key]
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 1400, 1400)
