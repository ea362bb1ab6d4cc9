# Layout picture after placement: memories, keep-outs and cells coloured by unit
import pya

colours = {
    "u_lanes": 0x2e86de,
    "u_inversion": 0xe67e22,
    "u_srs_ingest": 0x27ae60,
    "u_csi_ingest": 0x16a085,
    "u_ring": 0x8e44ad,
    "u_sequencer": 0xc0392b,
    "other": 0x95a5a6,
    "spare": 0xe84393,
    "memory": 0x34495e,
    "keepout": 0xf1c40f,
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

layers = {unit: layout.layer(number, 0) for number, unit in enumerate(order)}
with open(boxes_file) as boxes:
    for line in boxes:
        unit, x1, y1, x2, y2 = line.split()
        top.shapes(layers[unit]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

for number, unit in enumerate(order):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[unit]
    properties.frame_color = colours[unit]
    properties.dither_pattern = 1 if unit in ("die", "keepout") else 0
    properties.width = 2 if unit in ("die", "keepout") else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 600)
