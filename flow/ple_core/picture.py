import re

import pya

# Run as: klayout -zz -r picture.py -rd boxes=TXT -rd picture=PNG [-rd size=PIXELS] [-rd supplies=0]
# Cells are filled by unit, macros and pads in grey, supplies as outlines.
# Numbered copies of a unit (u_scan_out_mux_0 to 7) share one colour. Cells
# outside every unit (port, repair and tie cells) go unlabelled.
PALETTE = [0xe6194b, 0x3cb44b, 0xffb000, 0x4363d8, 0xf58231, 0x911eb4, 0x22b8c8, 0xf032e6,
           0x9acd32, 0xfa8072, 0x008080, 0xb08ed0, 0x9a6324, 0x800000, 0x2e8b57, 0x000075]
FIXED = {
    "die": (0xffffff, 0x000000, False),
    "macro": (0x9a9a9a, 0x303030, True),
    "pad": (0x8c8c8c, 0x303030, True),
    "corner": (0x8c8c8c, 0x303030, True),
    "filler": (0xd0d0d0, 0xd0d0d0, True),
    "physical": (0xc8c8c8, 0xc8c8c8, True),
    "blockage": (0xffffff, 0xff0000, False),
    "supply:TopMetal1": (0xffffff, 0x6070a0, False),
    "supply:TopMetal2": (0xffffff, 0xa07060, False),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
numbers = {}
centres = {}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        kind = re.sub(r"_[0-9]+$", "", kind)
        if kind.startswith("supply:") and globals().get("supplies", "1") == "0":
            continue
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind not in layers:
            numbers[kind] = len(layers) + 1
            layers[kind] = layout.layer(numbers[kind], 0, kind)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))
        if kind.startswith("unit:"):
            total = centres.setdefault(kind, [0.0, 0.0, 0])
            total[0] += (x0 + x1) / 2
            total[1] += (y0 + y1) / 2
            total[2] += 1

# UNIT LABELS
labels = layout.layer(1000, 0, "labels")
for kind, (sx, sy, count) in centres.items():
    if count >= 200 and kind != "unit:top":
        top.shapes(labels).insert(pya.DText(kind[5:], sx / count, sy / count))

# DRAWING ORDER
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.clear_layers()
units = sorted(kind for kind in layers if kind.startswith("unit:"))
order = ["die", "filler", "physical", "corner", "pad", "macro"] + units + \
    ["blockage", "supply:TopMetal1", "supply:TopMetal2"]
for kind in order:
    if kind not in layers:
        continue
    if kind in FIXED:
        fill, frame, filled = FIXED[kind]
    else:
        fill = frame = PALETTE[units.index(kind) % len(PALETTE)]
        filled = True
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[kind]}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "1000/0"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "30")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("size", 1000))
view.save_image(picture, pixels, pixels)
