import sys

import klayout.db as db

output = sys.argv[1]

layout = db.Layout()
layout.dbu = 0.001
DIE = (1000.0, 900.0)
CORE = (220.0, 210.0, 780.0, 690.0)

ACTIV, GATPOLY, METAL1, METAL2, METAL3, METAL4, METAL5 = (1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0)
TOPMETAL1, TOPMETAL2, EDGE_SEAL, TRANS, NO_METAL_FILL = (126, 0), (134, 0), (39, 0), (26, 0), (160, 0)


def um(value):
    return int(round(value / layout.dbu))


def box(left, bottom, right, top):
    return db.Box(um(left), um(bottom), um(right), um(top))


def octagon(left, bottom, right, top, chamfer):
    points = [(left + chamfer, bottom), (right - chamfer, bottom), (right, bottom + chamfer), (right, top - chamfer),
              (right - chamfer, top), (left + chamfer, top), (left, top - chamfer), (left, bottom + chamfer)]
    return db.Polygon([db.Point(um(x), um(y)) for x, y in points])


def draw(cell, layer, shape):
    cell.shapes(layout.layer(*layer)).insert(shape)


def stripes(cell, layer, area, width, pitch, vertical):
    """Stripes of one width across an area, at one pitch."""
    left, bottom, right, top = area
    start, end = (left, right) if vertical else (bottom, top)
    position = start
    while position + width <= end:
        draw(cell, layer, box(position, bottom, position + width, top) if vertical else
             box(left, position, right, position + width))
        position += pitch


chip = layout.create_cell("ple_chip")

# SEAL RING
# The inner edge has 45-degree corners, as the kit's seal ring does, so the fill meets sloped keep-outs there.
frame = db.Region(box(0, 0, *DIE)) - db.Region(octagon(20, 20, DIE[0] - 20, DIE[1] - 20, 30))
seal = layout.create_cell("sealring")
for layer in (EDGE_SEAL, ACTIV, METAL1, METAL2, METAL3, METAL4, METAL5, TOPMETAL1, TOPMETAL2):
    seal.shapes(layout.layer(*layer)).insert(frame)
chip.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

# PADS
# Dense metal on every layer and an octagonal bond pad, 60 x 120 um, facing the die edge.
pad = layout.create_cell("pad")
draw(pad, ACTIV, box(5, 60, 55, 110))
draw(pad, GATPOLY, box(10, 70, 50, 75))
for layer in (METAL1, METAL2, METAL3, METAL4, METAL5):
    stripes(pad, layer, (0, 0, 60, 120), 2.0, 3.2, layer in (METAL2, METAL4))
draw(pad, TOPMETAL1, box(0, 0, 60, 120))
draw(pad, TOPMETAL2, octagon(2, 2, 58, 62, 16.5))
draw(pad, TOPMETAL2, box(10, 62, 50, 120))
pad_places = []
for index in range(4):
    offset = 200.0 + 170.0 * index
    pad_places.append(db.Trans(db.Trans.R0, um(offset), um(40)))
    pad_places.append(db.Trans(db.Trans.R180, um(offset + 60), um(DIE[1] - 40)))
for index in range(3):
    offset = 220.0 + 170.0 * index
    pad_places.append(db.Trans(db.Trans.R270, um(40), um(offset + 60)))
    pad_places.append(db.Trans(db.Trans.R90, um(DIE[0] - 40), um(offset)))
for place in pad_places:
    chip.insert(db.CellInstArray(pad.cell_index(), place))

# CORE
core = layout.create_cell("ple_core")
width, height = CORE[2] - CORE[0], CORE[3] - CORE[1]

# SRAM stand-in: the kit's 256x64 macro has Metal1 to Metal4 near 40%, Activ near 37% and GatPoly near 20%,
# and no Metal5.
sram = layout.create_cell("sram")
stripes(sram, ACTIV, (0, 0, 200, 60), 1.5, 4.0, False)
stripes(sram, GATPOLY, (0, 0, 200, 60), 0.5, 2.5, True)
stripes(sram, METAL1, (0, 0, 200, 60), 0.5, 1.25, False)
stripes(sram, METAL2, (0, 0, 200, 60), 0.5, 1.25, True)
stripes(sram, METAL3, (0, 0, 200, 60), 0.5, 1.25, False)
stripes(sram, METAL4, (0, 0, 200, 60), 0.6, 1.25, True)

# Rows of two macros, back to back in pairs, with channels of cells between the pairs.
rows = [(20.0, "MX"), (80.0, "R0"), (210.0, "MX"), (270.0, "R0"), (400.0, "R0")]
for bottom, orientation in rows:
    for left in (30.0, 330.0):
        if orientation == "R0":
            place = db.Trans(db.Trans.R0, um(left), um(bottom))
        else:
            place = db.Trans(db.Trans.M0, um(left), um(bottom + 60))
        core.insert(db.CellInstArray(sram.cell_index(), place))

# Cell rows in the channels: Metal1 rails on a 3.78 um row, Activ and GatPoly of the cells.
channels = [(140.0, 210.0), (330.0, 400.0), (460.0, height - 5.0)]
for bottom, top in channels:
    stripes(core, METAL1, (5, bottom, width - 5, top), 0.44, 3.78, False)
    stripes(core, ACTIV, (5, bottom + 0.8, width - 5, top), 1.6, 3.78, False)
    stripes(core, GATPOLY, (5, bottom, width - 5, top), 0.13, 1.0, True)

    # Metal2 in bundles of four tracks that leave gaps of 2 um, Metal3 the same across them.
    position = 5.0
    while position + 1.92 < width - 5:
        for track in range(4):
            draw(core, METAL2, box(position + 0.48 * track, bottom, position + 0.48 * track + 0.2, top))
        position += 0.48 * 3 + 0.2 + 2.0
    position = bottom
    while position + 1.92 < top:
        for track in range(4):
            draw(core, METAL3, box(5, position + 0.48 * track, width - 5, position + 0.48 * track + 0.2))
        position += 0.48 * 3 + 0.2 + 2.0
    stripes(core, METAL4, (5, bottom, width - 5, top), 0.2, 4.8, True)

# The west and east columns and the central gap carry cells too.
for left, right in ((5.0, 25.0), (235.0, 325.0), (535.0, width - 5.0)):
    stripes(core, METAL1, (left, 5, right, 140), 0.44, 3.78, False)
    stripes(core, ACTIV, (left, 5.8, right, 140), 1.6, 3.78, False)

# Metal5 straps across the macro rows and TopMetal1 stripes north to south, the partition's supply pins.
stripes(core, METAL5, (0, 0, width, height), 4.0, 30.0, True)
stripes(core, TOPMETAL1, (0, 0, width, height), 10.0, 60.0, True)
chip.insert(db.CellInstArray(core.cell_index(), db.Trans(um(CORE[0]), um(CORE[1]))))

# SUPPLY RING AND STRAPS
ring = db.Region(box(CORE[0] - 40, CORE[1] - 40, CORE[2] + 40, CORE[3] + 40)) - \
    db.Region(box(CORE[0] - 20, CORE[1] - 20, CORE[2] + 20, CORE[3] + 20))
chip.shapes(layout.layer(*TOPMETAL1)).insert(ring)
chip.shapes(layout.layer(*TOPMETAL2)).insert(ring)
position = CORE[1]
while position + 20 <= CORE[3]:
    draw(chip, TOPMETAL2, box(CORE[0] - 20, position, CORE[2] + 20, position + 20))
    position += 120.0

# MARKS
# A TRANS mark and a no-fill area in the pad ring.
draw(chip, TRANS, box(120, 320, 130, 340))
draw(chip, NO_METAL_FILL, box(80, 470, 150, 540))

layout.write(output)
print(f"Test chip written to {output}")
