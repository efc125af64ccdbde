"""Small picture of a routed GDS: cell outlines, M3 to M7 and the SRAM outlines, without the M8 and M9 straps."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# LAYERS
# GDS layer and colour, drawn from the lowest up.
LAYERS = [
    (100, 0, 0xC8C8C8),   # cell and macro outlines
    (30, 0, 0x3A6FD8),    # M3
    (40, 0, 0x2DA84F),    # M4
    (50, 0, 0xD8A13A),    # M5
    (60, 0, 0xC0392B),    # M6
    (70, 0, 0x8E44AD),    # M7
]

view = lay.LayoutView()
index = view.load_layout(gds, True)
view.clear_layers()
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer, datatype, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
