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
    "strap_M7": ("#d9b98f", "#d9b98f"),
    "tap": ("#d8d8d8", "#d8d8d8"),
    "cell": ("#8fb3d9", "#8fb3d9"),
    "flop": ("#2f6fb0", "#2f6fb0"),
    "gate": ("#d62728", "#d62728"),
    "pin": ("#000000", "#000000"),
}
# Macros go over everything, in their master's colour, or grey for a master not listed
macro_colours = {
    "fakeregfile_32x46": ("#f2b134", "#8a5a00"),
    "fakeregfile_128x64": ("#5cb85c", "#2d6a2d"),
    "fakeram7_64x28": ("#b36ae2", "#5e2a80"),
    "fakeram_256x64": ("#3fb8af", "#1d6b65"),
    "vhm_ray": ("#c8c8c8", "#505050"),
    "vhm_bank": ("#dcdcdc", "#505050"),
}
other_macro = ("#b0b0b0", "#505050")
label_colour = "#000000"
# Fill is left out on purpose; any other kind is an error, so that nothing drops out unseen.
skipped = {"fill"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(style):
    styles.append(style)
    return layout.layer(len(styles) - 1, 0)


layers = {kind: layer(style) for kind, style in kinds.items()}
macro_layers = {}
labels = []
with open(boxes_path) as boxes:
    for number, line in enumerate(boxes, 1):
        kind, *fields = line.split()
        if kind in skipped:
            continue
        if not (kind in layers and len(fields) == 4 or kind == "macro" and len(fields) == 6):
            sys.exit(f"{boxes_path}:{number}: cannot draw '{line.strip()}'")
        box = db.DBox(*(float(value) for value in fields[:4]))
        if kind == "macro":
            name, master = fields[4:]
            if master not in macro_layers:
                macro_layers[master] = layer(macro_colours.get(master, other_macro))
            top.shapes(macro_layers[master]).insert(box)
            labels.append((name.removesuffix(".u_macro"), master, box))
        else:
            top.shapes(layers[kind]).insert(box)

# Labels
# A macro shows its instance name, less the wrapper's last level, and its master. The text turns
# upright in a box that is clearly taller than wide. Characters of the view's sans font are up to
# 0.9 of the text size wide, and the two lines are 2.7 sizes tall, centred 0.4 below the anchor.
label_layer = layer((label_colour, label_colour))
for name, master, box in labels:
    upright = box.height() > 1.25 * box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    size = min(0.85 * along / (0.9 * max(len(name), len(master))), 0.7 * across / 2.7)
    place = db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, box.center() - db.DPoint())
    label = db.DText(f"{name}\n{master}", place * db.DTrans(db.DVector(0, 0.4 * size)))
    label.size = size
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame = styles[properties.source_layer]
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", label_colour)
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(image_path, 600, 600)
