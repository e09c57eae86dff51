import pya

# LAYOUT VIEW
# Only M3 and M4, which carry signals alone, in solid colours with the cell frames: that shows the macros and the
# wiring of the logic. The rails on M1 and M2 and the supply mesh on M5 to M9 would hide everything else.
shown = {30: 0xd08030, 40: 0x3070d0}
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    number = props.source_layer
    props.visible = number in shown and props.source_datatype == 0
    if props.visible:
        props.fill_color = shown[number]
        props.frame_color = shown[number]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#000000")
view.zoom_fit()

# PICTURE
# 480 pixels square keeps the file under 100 kB.
view.save_image(picture, 480, 480)
