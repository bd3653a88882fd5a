import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.dbu = 0.001

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# drawn in this order: cell outlines, channel blockages, signal wires where routed, macros by their
# M4 obstruction, M5 straps and pins
styles = [("OUTLINE", 0xc8c8d8, 0), ("PLACEMENT_BLK", 0x40a040, 5),
          ("M2", 0x9fd89f, 0), ("M3", 0xe8c070, 0), ("M4", 0x80a8e0, 0), ("M5", 0xd090d0, 0),
          ("M4.OBS", 0x4060c0, 0), ("M5.PIN", 0xa03030, 0)]
layout = view.cellview(0).layout()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
view.clear_layers()
for name, colour, pattern in styles:
    if name not in indexes:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = indexes[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(picture, 800, 720)
