"""Picture of a routed database: cell outlines, the signal layers M2 to M7 and the pins on M9.

Usage: routed_image.py DEF LEF_DIR PNG LEF...
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, lef_dir, png_path = sys.argv[1:4]
lef_dir = os.path.abspath(lef_dir)

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + [f"{lef_dir}/{name}" for name in sys.argv[4:]]

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#808080")

# horizontal and vertical layers in alternating colour families, upper layers drawn darker
shown = {
    "OUTLINE": "#c8c8c8",
    "M2": "#9ec5e8", "M3": "#f3b5a0", "M4": "#6fa8dc", "M5": "#e06666",
    "M6": "#2f5f9f", "M7": "#a02020", "M9": "#d0a000",
}
found = set()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    base = properties.source.split("@")[0].split(" ")[0].split(".")[0]
    properties.visible = base in shown
    if base in shown:
        found.add(base)
        properties.fill_color = int(shown[base][1:], 16)
        properties.frame_color = int(shown[base][1:], 16)
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

missing = sorted(set(shown) - found)
if missing:
    sys.exit(f"routed_image: no layer {', '.join(missing)} in {def_path}")
view.zoom_fit()
view.save_image(png_path, 800, 515)
