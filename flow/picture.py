"""Layout picture of the placed design: cells coloured by unit, macros, pins."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]
colours = {
    "die": 0x000000, "macro": 0x404040, "pin": 0xff0000,
    "lanes": 0x1f77b4, "shifters": 0xff7f0e, "records": 0x2ca02c, "decoder": 0x17becf,
    "demapper": 0xd62728, "input": 0x9467bd, "output": 0x8c564b, "scheduler": 0xe377c2,
    "registers": 0xbcbd22, "wrappers": 0x7f7f7f, "other": 0xc7c7c7,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pinnacle_ldpc")
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(colours, 1)}
with open(boxes) as lines:
    for line in lines:
        group, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if group == "pin":
            box = box.enlarged(1.0, 1.0)
        top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = name
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 820)
