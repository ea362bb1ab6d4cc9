# Picture of the ECO 2 layout: cells coloured by threshold-voltage flavour
import pya

colours = {
    "R": 0x27ae60,
    "L": 0x2e86de,
    "SL": 0xc0392b,
    "clock": 0xf1c40f,
    "memory": 0x34495e,
    "die": 0x000000,
}
order = list(colours)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("mmse_precoder")
view.cellview(index).cell = top

layers = {kind: layout.layer(number, 0) for number, kind in enumerate(order)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

for number, kind in enumerate(order):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 600)
