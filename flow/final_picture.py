# Picture of the routed layout from the GDS, with the platform's layer colours
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#000000")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# Cells, rails and the supply mesh hide the signal wires, so only M2 to M7 are
# shown. The memories have no layout and stay empty.
shown = {"M2": 0x1f77b4, "M3": 0xd62728, "M4": 0x2ca02c, "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    metals = [word for word in words if word in shown]
    props.visible = "drawing" in words and len(metals) > 0
    if props.visible:
        props.fill_color = shown[metals[0]]
        props.frame_color = shown[metals[0]]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, int(width), int(height))
