# Picture of ECO 3's region: used spares filled, free spares of the same
# clusters outlined, the existing cells that drive the change or take its
# outputs, and the routed wires of the new nets, over a plain background
#
# klayout -z -r eco/eco3_picture.py -rd boxes_file=... -rd def_file=6_final.def -rd nets_file=nets.txt -rd png_file=...
import re

import pya

colours = {
    "used": 0xe84393,
    "free": 0xe84393,
    "existing": 0x8e44ad,
    "wire": 0x2c3e50,
    "rerouted": 0xb0b8bf,
    "key": 0x000000,
}
labels = {
    "used": "spare used by ECO 3",
    "free": "free spare, same clusters",
    "existing": "existing cell on the change",
    "wire": "new net, as routed",
    "rerouted": "existing net with a pin more or less",
}

boxes = {kind: [] for kind in ("used", "free", "existing")}
with open(boxes_file) as text:
    for line in text:
        words = line.split()
        if len(words) != 5 or words[0] not in boxes:
            raise SystemExit(f"eco3_picture: unread line: {line.strip()}")
        boxes[words[0]].append(pya.Box(*[int(word) for word in words[1:]]))
if not boxes["used"]:
    raise SystemExit("eco3_picture: no used spare in the boxes file")

# Routed segments of the new nets and of the existing nets that the dry run
# names, from the DEF's NETS section
rerouted_names = set()
with open(nets_file) as text:
    for line in text:
        name, why = line.rstrip("\n").split("\t")
        if why != "new":
            rerouted_names.add(name)
segments = []
rerouted = []
with open(def_file) as text:
    in_nets = False
    statement = []
    for line in text:
        stripped = line.strip()
        if re.match(r"^NETS\s+\d+", stripped):
            in_nets = True
            continue
        if stripped == "END NETS":
            break
        if not in_nets:
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
        statement = []
        if len(words) < 2 or not (words[1].startswith("eco3_") or words[1] in rerouted_names):
            continue
        target = segments if words[1].startswith("eco3_") else rerouted
        previous = None
        routed = False
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW"):
                previous = None
                routed = True
            elif word == "RECT":
                index = words.index(")", index)
            elif word == "(" and routed:
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and (x, y) != previous:
                    target.append((previous, (x, y)))
                previous = (x, y)
                index = close
            index += 1
if not segments:
    raise SystemExit("eco3_picture: the DEF holds no routed segment of a net named eco3_*")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "2.0")
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
top = layout.create_cell("eco3_region")
view.cellview(index).cell = top

numbers = {kind: number for number, kind in enumerate(colours)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
for kind in ("existing", "free", "used"):
    for box in boxes[kind]:
        top.shapes(layers[kind]).insert(box)
half = 60
for (x1, y1), (x2, y2) in rerouted:
    top.shapes(layers["rerouted"]).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
for (x1, y1), (x2, y2) in segments:
    top.shapes(layers["wire"]).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

region = pya.Box()
for kind in ("used", "existing"):
    for box in boxes[kind]:
        region += box
for (x1, y1), (x2, y2) in segments + rerouted:
    region += pya.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
margin = 4000
region = region.enlarged(margin, margin)

# Key, in a band left of the region
step = max(region.height() // 24, 1500)
swatch = step * 2 // 3
band = region.width() * 2
region = pya.Box(region.left - band, region.bottom, region.right, region.top)
left = region.left + margin // 2
top_y = region.top - margin // 2
for row, kind in enumerate(("used", "free", "existing", "wire", "rerouted")):
    y = top_y - row * step
    if kind in ("wire", "rerouted"):
        shape = pya.Box(left, y - swatch // 2 - half, left + swatch * 2, y - swatch // 2 + half)
    else:
        shape = pya.Box(left, y - swatch, left + swatch * 2, y)
    top.shapes(layers[kind]).insert(shape)
    top.shapes(layers["key"]).insert(pya.Text(labels[kind], pya.Trans(left + swatch * 3, y - swatch)))

for kind, number in numbers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "free" else 0
    properties.width = 2 if kind == "free" else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(pya.DBox(region.left * 0.001, region.bottom * 0.001, region.right * 0.001, region.top * 0.001))
view.save_image(png_file, 900, 700)
print(f"eco3_picture: {len(boxes['used'])} used and {len(boxes['free'])} free spares, {len(boxes['existing'])} existing cells, "
      f"{len(segments)} new and {len(rerouted)} rerouted wire segments in {region.width() / 1000:.1f} x {region.height() / 1000:.1f} um, written to {png_file}")
