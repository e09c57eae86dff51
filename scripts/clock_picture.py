import os
import pya

# SHAPES
# Lines go across, then up or down, from driver to load. Guides below M6 are drawn in the colour of their class.
colours = {"macro": 0xc8c8c8, "leaf": 0xa0a4aa, "gate": 0x2060d0, "trunk": 0xd02020, "M6": 0xd02020, "M7": 0xe08000,
           "late": 0x10a040}
widths = {"trunk": 800, "gate": 450, "leaf": 120, "late": 900}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(colours)}
for line in open(os.environ["LINES"]):
    fields = line.split()
    if not fields:
        continue
    kind = fields[0]
    if kind == "DIE":
        x1, y1, x2, y2 = map(int, fields[1:5])
        corners = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2), pya.Point(x1, y2), pya.Point(x1, y1)]
        top.shapes(layers["macro"]).insert(pya.Path(corners, 500))
    elif kind == "MACRO":
        top.shapes(layers["macro"]).insert(pya.Box(*map(int, fields[1:5])))
    elif kind == "LINE":
        x1, y1, x2, y2 = map(int, fields[2:6])
        path = pya.Path([pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2)], widths[fields[1]])
        top.shapes(layers[fields[1]]).insert(path)
    elif kind == "GUIDE":
        layer = fields[2] if fields[1] == "trunk" and fields[2] in ("M6", "M7") else fields[1]
        top.shapes(layers[layer]).insert(pya.Box(*map(int, fields[3:7])))

# PICTURE
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
for number, name in enumerate(colours):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number + 1, index + 1)
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 1 if name == "macro" else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("PIXELS", "560"))
view.save_image(os.environ["PICTURE"], size, size)
