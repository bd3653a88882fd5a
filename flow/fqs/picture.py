import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

options = db.LoadLayoutOptions()
config = options.lefdef_config
# klayout reads relative LEF paths from the DEF's folder
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEF_FILES"].split() + os.environ["MACRO_LEF_FILES"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.001
# straps and vias go to datatypes of their own, or the grid's rails and via stacks would be drawn as the signal
# wires of their layers
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 5
config.via_geometry_suffix = ".VIA"
config.via_geometry_datatype = 6

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# drawn in this order: the cells by their M1 pins, the power straps, the signal wires where routed, the
# reserved strip's blockage, and the partitions as outlines of their M4 obstruction
required = [("M1.PIN", 0xa08080, 0, 0)]
straps = [(f"{layer}.SPECIAL", 0xe4e4e4, 0, 0) for layer in ("M5", "M6", "M7")]
wires = [("M1", 0xa0a0a0, 0, 0), ("M2", 0x60b060, 0, 0), ("M3", 0xe0a040, 0, 0), ("M4", 0x5080d0, 0, 0),
         ("M5", 0xb060c0, 0, 0), ("M6", 0x30a0a0, 0, 0), ("M7", 0xd04040, 0, 0)]
outlines = [("PLACEMENT_BLK", 0x40a040, 5, 1), ("M4.OBS", 0x203060, 1, 2)]
layout = view.cellview(0).layout()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
optional = {name for name, *_ in straps + wires}
view.clear_layers()
for name, colour, pattern, width in required + straps + wires + outlines:
    if name not in indexes and name in optional:
        continue
    if name not in indexes:
        raise SystemExit(f"picture: no layer {name} in {definition}")
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = indexes[name]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(picture, 1200, 520)
