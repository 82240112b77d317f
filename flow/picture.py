"""Layout picture of the placed design: cells coloured by unit, macros, pins and clock cells."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--clock", action="store_true", help="units in grey, clock cells and wires on top")
arguments = parser.parse_args()

colours = {
    "die": 0x000000, "macro": 0x404040, "pin": 0xff0000,
    "lane_0": 0x1f77b4, "lane_1": 0x6baed6, "lane_2": 0x08519c,
    "shifters": 0xff7f0e, "records": 0x2ca02c, "decoder": 0x17becf,
    "demapper": 0xd62728, "input": 0x9467bd, "output": 0x8c564b, "scheduler": 0xe377c2,
    "registers": 0xbcbd22, "wrappers": 0x7f7f7f, "other": 0xc7c7c7,
    "wire": 0x000000, "clock_buffer": 0xfb9a99, "clock_gate": 0x33a02c, "tree_cell": 0xe31a1c,
}
clock_cells = {"clock_buffer": 0.6, "clock_gate": 1.2, "tree_cell": 2.0}
units = set(colours) - {"die", "macro", "pin", "wire"} - set(clock_cells)
if arguments.clock:
    for name in units:
        colours[name] = 0xe4e4e4 if name.startswith("lane") and name != "lane_1" else 0xd0d0d0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pinnacle_ldpc")
layers = {name: layout.layer(index, 0, name) for index, name in enumerate(colours, 1)}
with open(arguments.boxes) as lines:
    for line in lines:
        group, *corners = line.split()
        values = list(map(float, corners))
        if group == "wire":
            if arguments.clock:
                x0, y0, x1, y1 = values
                points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)]
                top.shapes(layers[group]).insert(db.DPath(points, 0.5))
            continue
        if group in clock_cells and not arguments.clock:
            continue
        box = db.DBox(*values)
        if group == "pin":
            box = box.enlarged(1.0, 1.0)
        if group in clock_cells:
            box = db.DBox(box.center(), box.center()).enlarged(clock_cells[group], clock_cells[group])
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
view.save_image(arguments.picture, arguments.width, round(arguments.width * 0.683))
