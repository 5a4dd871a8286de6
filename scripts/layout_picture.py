# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of the placement for the README
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file = sys.argv[1]
png_file = sys.argv[2]

# One layer and colour for each kind of box
kinds = {
    "die":   (0, 0x404040),
    "logic": (1, 0x4d94d0),
    "flop":  (2, 0x2a5d8f),
    "clock": (3, 0xe0a020),
    "macro": (4, 0x6c6c6c),
    "pin":   (5, 0xd03030),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("slider_ioat")
layers = {kind: layout.layer(number, 0) for kind, (number, colour) in kinds.items()}

with open(boxes_file) as lines:
    for line in lines:
        fields = line.split()
        kind = fields[0]
        values = [float(value) for value in fields[1:]]
        if kind == "die":
            points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            top.shapes(layers[kind]).insert(db.DPolygon(points))
        elif kind == "pin":
            top.shapes(layers[kind]).insert(db.DBox(*values).enlarged(0.6, 0.6))
        else:
            top.shapes(layers[kind]).insert(db.DBox(*values))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "slider_ioat"

for kind, (number, colour) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 600)
