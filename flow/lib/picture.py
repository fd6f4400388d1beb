# Layout picture of a placed level, from the boxes that picture.tcl writes
# usage: picture.py BOXES IMAGE

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# Drawing order and colours, back to front
kinds = {
    "core": ("#f4f4f4", "#c0c0c0"),
    "strap_M5": ("#f3d9c4", "#f3d9c4"),
    "strap_M6": ("#e6c9a8", "#e6c9a8"),
    "tap": ("#d8d8d8", "#d8d8d8"),
    "cell": ("#8fb3d9", "#8fb3d9"),
    "flop": ("#2f6fb0", "#2f6fb0"),
    "gate": ("#d62728", "#d62728"),
    "fakeregfile_32x46": ("#f2b134", "#8a5a00"),
    "fakeregfile_128x64": ("#5cb85c", "#2d6a2d"),
    "fakeram7_64x28": ("#b36ae2", "#5e2a80"),
    "pin": ("#000000", "#000000"),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind in layers:
            x0, y0, x1, y1 = (float(value) for value in corners)
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
view.add_missing_layers()
colours = list(kinds.values())
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame = colours[properties.source_layer]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image_path, 600, 600)
