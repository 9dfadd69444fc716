# Layout picture of a placed level, drawn by KLayout from its DEF
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Cells, supply straps and pins only
colors = {
    "OUTLINE": (0x7090c0, 3),
    "Metal4": (0x40a040, 1),
    "Metal5": (0xd04040, 1),
    "Metal3.PIN": (0x000000, 0),
    "Metal4.PIN": (0x000000, 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    name = name.split(" ")[0]
    if name in colors:
        color, stipple = colors[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = stipple
        properties.visible = True
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 1400, 1400)
