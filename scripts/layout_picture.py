# ======================================================================
# layout_picture.py
# Routed cluster picture for the README
# ======================================================================

# Run with KLayout's Python: $PYTHON_EXE scripts/layout_picture.py GDS PNG.
# Only the layers M2 to M6 are drawn, in solid colours, so that the
# engines and the strip stand out. M7 is left out because the top's
# packed supply straps cover the engines on it.

import sys

import klayout.db as db
import klayout.lay as lay

gds_file = sys.argv[1]
png_file = sys.argv[2]

view = lay.LayoutView()
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
top = layout.cell("rxe_cluster")
view.select_cell(top.cell_index(), index)
view.clear_layers()

# Kit layer numbers of M2 to M6
colours = {20: 0x3060FF, 30: 0x30C060, 40: 0xE0C020, 50: 0xE06020, 60: 0xC040C0}

for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in colours and info.datatype == 0:
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/0@1"
        node.fill_color = colours[info.layer]
        node.frame_color = colours[info.layer]
        node.dither_pattern = 0
        node.transparent = False
        view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(top.dbbox())
view.save_image(png_file, 420, 684)
