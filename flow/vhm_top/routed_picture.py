# Routed picture of the top from its GDS: own wires on M2 to M7, cells and blocks as frames
# usage: routed_picture.py GDS IMAGE
import sys
import klayout.db as db
import klayout.lay as lay
gds, image = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier_levels = 1
view.min_hier_levels = 0
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#c0c0c0")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
colours = {20: 0x8fb3d9, 30: 0x2f6fb0, 40: 0x5cb85c, 50: 0xf2b134, 60: 0xd62728, 70: 0x9467bd}
for layer, colour in colours.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(image, 300, 620)
