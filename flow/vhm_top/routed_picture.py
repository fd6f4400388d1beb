# Routed picture of the top from its GDS: own wires on M2 to M7, cells as frames, blocks labelled
# usage: routed_picture.py GDS IMAGE
import sys
import klayout.db as db
import klayout.lay as lay
gds, image = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
view.max_hier_levels = 1
view.min_hier_levels = 0
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#c0c0c0")
view.set_config("grid-visible", "false")
view.clear_layers()
colours = {20: 0x8fb3d9, 30: 0x2f6fb0, 40: 0x5cb85c, 50: 0xf2b134, 60: 0xd62728, 70: 0x9467bd}
for layer, colour in colours.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# Block and macro labels
# The GDS keeps each instance's name as property 1. Every named instance that is not a kit cell is a
# block or a macro, and gets its instance and cell name on a white patch over the wires. The view's
# own cell-box names are turned off, since they would sit under the straps.
patch_layer = layout.layer(1000, 0)
label_layer = layout.layer(1001, 0)
macros = 0
for instance in top.each_inst():
    name = instance.property(1)
    cell = layout.cell(instance.cell_index).name
    if name is None or "_ASAP7_75t_" in cell:
        continue
    box = instance.dbbox()
    upright = box.height() > 1.25 * box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    size = min(0.85 * along / (0.9 * max(len(name), len(cell))), 0.7 * across / 2.7)
    place = db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0, box.center() - db.DPoint())
    half = (0.45 * max(len(name), len(cell)) + 0.3) * size
    patch = db.DBox(-half, -1.5 * size, half, 1.5 * size)
    top.shapes(patch_layer).insert(place * patch)
    label = db.DText(f"{name}\n{cell}", place * db.DTrans(db.DVector(0, 0.4 * size)))
    label.size = size
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(label_layer).insert(label)
    macros += 1
if macros == 0:
    sys.exit(f"{gds}: no block or macro instance to label")
for source, colour in (("1000/0@1", 0xffffff), ("1001/0@1", 0x000000)):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("min-inst-label-size", "100000")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.zoom_fit()
view.save_image(image, 300, 620)
