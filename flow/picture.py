import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:3]

# LAYOUT

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
styles = {
    "die": (0x000000, 1),
    "cell": (0x8c8c8c, 0),
    "tap": (0x2e8b57, 0),
    "macro": (0x3060ff, 0),
    "blockage": (0xff8c00, 5),
    "pin": (0xe02020, 0),
    "spare": (0xc000c0, 0),
    "busy": (0xffd000, 0),
    "crowded": (0xff7000, 0),
    "full": (0xd00000, 0),
}
layers = {kind: layout.layer(db.LayerInfo(number, 0, kind)) for number, kind in enumerate(styles)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = db.Box(*map(int, corners))
        # Pins and spare cells are drawn larger to show at this scale.
        grow = {"pin": 300, "spare": 250}.get(kind, 0)
        top.shapes(layers[kind]).insert(box.enlarged(grow))

# PICTURE

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
for layer in view.each_layer():
    kind = layout.get_info(layer.layer_index()).name
    layer.frame_color, layer.dither_pattern = styles[kind]
    layer.fill_color = layer.frame_color
    layer.width = 0
view.max_hier()
view.zoom_fit()
view.save_image(picture, 3200, 880)
