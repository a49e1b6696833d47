# ----------------------------------------------------------------------
# layout_image.py
# Small PNG of a placed design, cells coloured by kind
# ----------------------------------------------------------------------
# Run as: klayout -zz -r flow/common/layout_image.py -rd boxes=FILE -rd png=FILE
# Each line of the boxes file is: KIND X0 Y0 X1 Y1 (um), with the die
# outline as kind "die".
import klayout.db as db
import klayout.lay as lay

colours = {
    "die":    "#404040",
    "logic":  "#9db8e0",
    "flop":   "#d05050",
    "buffer": "#60b060",
    "gate":   "#f0a000",
    "tap":    "#c0c0c0",
    "pin":    "#202020",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(boxes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "die":
            top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1], 0.2))
        else:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (list(colours).index(kind) + 1)
    properties.fill_color = 0xff000000 | int(colour[1:], 16)
    properties.frame_color = 0xff000000 | int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
