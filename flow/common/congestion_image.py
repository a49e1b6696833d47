# ----------------------------------------------------------------------
# congestion_image.py
# PNG of the global route's congestion heat map
# ----------------------------------------------------------------------
# Run as: klayout -zz -r flow/common/congestion_image.py -rd heatmap=CSV -rd png=FILE
# The CSV is OpenROAD's dump of the routing congestion heat map: one
# gcell a line, x0,y0,x1,y1 in um and its usage in percent.
import csv

import klayout.db as db
import klayout.lay as lay

# Usage bands, upper bound in percent, and their colours
bands = [
    (50.0, "#e8eef8"),
    (70.0, "#9db8e0"),
    (85.0, "#60b060"),
    (95.0, "#f0c000"),
    (100.0, "#f07000"),
    (1.0e9, "#d02020"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(number + 1, 0) for number in range(len(bands))]

rows = 0
with open(heatmap) as table:
    reader = csv.reader(table)
    header = next(reader)
    if len(header) != 5:
        raise RuntimeError("unexpected heat map header: %s" % ",".join(header))
    for x0, y0, x1, y1, usage in reader:
        value = float(usage)
        band = next(index for index, (limit, _) in enumerate(bands) if value <= limit)
        top.shapes(layers[band]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))
        rows += 1
if rows == 0:
    raise RuntimeError("empty heat map: %s" % heatmap)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (_, colour) in enumerate(bands):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (number + 1)
    properties.fill_color = 0xff000000 | int(colour[1:], 16)
    properties.frame_color = 0xff000000 | int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
