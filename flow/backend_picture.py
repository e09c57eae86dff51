import pya

# COLOURS
# Units take the tableau colours. Hold and repair buffers are grey so that the units still read through them.
colours = {
    "other": 0xe4e4e4,
    "repair": 0x9a9a9a,
    "lane[0].solver": 0x1f77b4,
    "lane[1].solver": 0x17becf,
    "lane[2].solver": 0x2ca02c,
    "rsqrt": 0xd62728,
    "sequencer": 0xe377c2,
    "channel_store": 0xff7f0e,
    "weight_store": 0x9467bd,
    "axi_regs": 0xbcbd22,
    "clock": 0x000000,
}
tints = {"channel_store": 0xffd9b3, "weight_store": 0xded1ec}
names = {
    "other": "taps, fill, other",
    "repair": "hold, repair buffers",
    "clock": "clock buffers, gates",
    "trunk": "clock trunk",
    "sram channel_store": "C: channel_store SRAM",
    "sram weight_store": "W: weight_store SRAM",
}

# SHAPES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for name in list(colours) + ["sram channel_store", "sram weight_store", "die"]:
    layers[name] = layout.layer(len(layers) + 1, 0)

die = None
macros = []
trunk = []
with open(shapes) as listing:
    for line in listing:
        fields = line.split()
        kind = fields[0]
        if kind == "dbu":
            continue
        if kind == "cell":
            fields = fields[1:]
        box = pya.Box(*[int(value) for value in fields[1:5]])
        if kind == "trunk":
            trunk.append(box.to_dtype(layout.dbu))
            continue
        if kind == "cell":
            target = fields[0]
        elif kind == "row":
            target = "other"
        elif kind == "macro":
            target = "sram " + fields[5].split("/")[0]
            macros.append((box.to_dtype(layout.dbu), fields[5]))
        else:
            target = kind
            die = box.to_dtype(layout.dbu)
        top.shapes(layers[target]).insert(box)
if die is None:
    raise RuntimeError(f"no die area in {shapes}")

# LEGEND SWATCHES
# The legend sits right of the die, in micrometres like the layout. Its text is written on the picture below.
left = die.right + 10.0
swatch = 6.0
pitch = 12.0
entries = [name for name in colours if name not in ("other", "repair", "clock")]
entries += ["sram channel_store", "sram weight_store", "clock", "trunk", "repair", "other"]
labels = []
y = die.top - 30.0
for name in entries:
    y -= pitch
    if name == "trunk":
        trunk.append(pya.DBox(left, y + swatch / 2, left + swatch, y + swatch / 2))
    else:
        top.shapes(layers[name]).insert(pya.DBox(left, y, left + swatch, y + swatch))
    labels.append((names.get(name, name), left + swatch + 4.0, y + swatch / 2))
scale = y - 2.5 * pitch

# VIEW
# show_layout adds a default set of layer properties, which would draw every shape a second time in other colours.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {name: (colour, colour, 0, 0) for name, colour in colours.items()}
for store, tint in tints.items():
    styles["sram " + store] = (tint, 0x000000, 0, 2)
styles["die"] = (0x000000, 0x000000, 1, 2)
for name, number in layers.items():
    fill, frame, pattern, line = styles[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(number).layer}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = line
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# PICTURE
# 800 pixels wide for a README column. Twice oversampled keeps the PNG near 230 kB, three times takes it past 250 kB.
target = pya.DBox(die.left - 3.0, die.bottom - 3.0, left + 112.0, die.top + 3.0)
width = 800
pixels = width / target.width()
height = round(target.height() * pixels)
image = view.get_image_with_options(width, height, 0, 2, 0, target, False)


def point(x, y):
    return (x - target.left) * pixels, (target.top - y) * pixels


painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

# TRUNK
# Each wire is drawn along its centre line, a pixel and a half wide whatever its real width.
pen = pya.QPen(pya.QColor(0, 0, 0))
pen.setWidthF(1.5)
pen.setCapStyle(pya.Qt.SquareCap)
painter.setPen(pen)
for wire in trunk:
    centre = wire.center()
    if wire.width() > wire.height():
        start, end = point(wire.left, centre.y), point(wire.right, centre.y)
    else:
        start, end = point(centre.x, wire.bottom), point(centre.x, wire.top)
    painter.drawLine(pya.QLineF(*start, *end))
painter.drawLine(pya.QLineF(*point(left, scale), *point(left + 50.0, scale)))

# TEXT
# Qt writes the text, since the stroke font of the layout has capitals only.
painter.setPen(pya.QColor(0, 0, 0))
font = pya.QFont("DejaVu Sans")


def write(text, size, x, y, centred=False, bold=False):
    font.setPixelSize(size)
    font.setBold(bold)
    painter.setFont(font)
    metrics = pya.QFontMetrics(font)
    column, row = (round(value) for value in point(x, y))
    if centred:
        column -= metrics.horizontalAdvance(text) // 2
    painter.drawText(column, row + metrics.ascent() // 2 - 1, text)


for box, name in macros:
    index = name.split("[")[1].split("]")[0]
    centre = box.center()
    write(("C" if name.startswith("channel_store") else "W") + index, 11, centre.x, centre.y, centred=True)

write("mmse_solver", 16, left, die.top - 6.0, bold=True)
write(f"{die.width():.0f} x {die.height():.0f} µm, final layout", 12, left, die.top - 17.0)
for text, x, y in labels:
    write(text, 12, x, y)
write("50 µm", 12, left + 56.0, scale)
painter.end()

image.setText("Description", f"Generated by make layout-picture (flow/backend_picture.py) from {database}")
if not image.save(picture, "PNG", 0):
    raise RuntimeError(f"could not write {picture}")
