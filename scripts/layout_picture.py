# Draws the README's layout picture from the boxes that layout_boxes.tcl writes
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Drawing order and colours, background first
groups = [
    ("other", "#c8c8c8"),
    ("stream", "#2ca02c"),
    ("sequencer", "#9467bd"),
    ("bank", "#8c564b"),
    ("crossbar", "#ff7f0e"),
    ("lane", "#d62728"),
    ("reducer", "#1f77b4"),
    ("registers", "#e377c2"),
    ("sram", "#404040"),
    ("keepout", "#ffd700"),
    ("die", "#000000"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("sce")
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(groups)}

with open(boxes_file) as boxes:
    for line in boxes:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = db.DBox(x0, y0, x1, y1)
        if group == "die":
            outline = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
            top.shapes(layers[group]).insert(db.DPath(outline, 0.4))
        else:
            top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "sce"
for number, (name, colour) in enumerate(groups):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, width)
