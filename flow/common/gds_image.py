# ----------------------------------------------------------------------
# gds_image.py
# Small PNG of a routed layout's metal layers
# ----------------------------------------------------------------------
# Run as: klayout -zz -r flow/common/gds_image.py -rd gds=FILE -rd png=FILE
# ASAP7 keeps metal n on GDS layer 10*n (M1 on 19), datatype 0.
import klayout.lay as lay

metals = [
    (19, "#808080"),
    (20, "#4060c0"),
    (30, "#40a040"),
    (40, "#c06020"),
    (50, "#a040a0"),
    (60, "#20a0a0"),
    (70, "#c0a000"),
    (80, "#c03030"),
    (90, "#603090"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for number, colour in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 600, 420)
