import time

import pya

# TILES
# Each tile reads only the shapes within the halo around it, which is wider than any fill spacing.
TILE_UM = 200.0
HALO_UM = 16.0
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# FILL PATTERNS
# Each pattern is (size x, size y, pitch x, pitch y) in um, largest first, with an optional lattice shift. Smaller boxes go only where the
# larger ones left room, at the fill-to-fill spacing from them. The routed core leaves only narrow gaps
# between its wires, so the smaller metal boxes sit 0.6 um apart to bring every 800 um window to 25%.
# On Metal2 and Metal3 the core's wires leave gaps of about 2 um, which a 1 um box on one lattice rarely
# meets, so the small boxes are tried again on the same lattice shifted by half a pitch.
SHIFTED_SMALL = [(1.0, 1.0, 1.6, 1.6, 0.0, 0.0), (1.0, 1.0, 1.6, 1.6, 0.8, 0.0), (1.0, 1.0, 1.6, 1.6, 0.0, 0.8),
                 (1.0, 1.0, 1.6, 1.6, 0.8, 0.8)]
METALS = {
    "Metal1": {"layer": 8, "patterns": [(3.5, 3.5, 5.0, 5.0), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)],
               "space": 0.42, "fill_space": 0.6},
    "Metal2": {"layer": 10, "patterns": [(3.5, 3.5, 5.0, 5.0), (2.0, 2.0, 2.6, 2.6), *SHIFTED_SMALL],
               "space": 0.42, "fill_space": 0.6},
    "Metal3": {"layer": 30, "patterns": [(3.5, 3.5, 5.5, 5.5), (2.0, 2.0, 2.6, 2.6), *SHIFTED_SMALL],
               "space": 0.42, "fill_space": 0.6},
    "Metal4": {"layer": 50, "patterns": [(3.5, 3.5, 5.5, 5.5), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)],
               "space": 0.42, "fill_space": 0.6},
    "Metal5": {"layer": 67, "patterns": [(3.5, 3.5, 5.5, 5.5), (2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)],
               "space": 0.42, "fill_space": 0.6},
    "TopMetal1": {"layer": 126, "patterns": [(5.0, 10.0, 8.05, 13.05)], "space": 3.0, "fill_space": 3.05, "trans": 4.9},
    "TopMetal2": {"layer": 134, "patterns": [(5.0, 10.0, 8.05, 13.05)], "space": 3.0, "fill_space": 3.05, "trans": 4.9},
}

# Keep-outs of the front-end fill, as (layer, datatype, spacing in um).
ACTIV_KEEPOUT = [(1, 0, 0.42), (1, 20, 0.42), (1, 23, 0.0), (5, 0, 1.1), (6, 0, 1.1), (26, 0, 1.0),
                 (31, 0, 1.0), (32, 0, 1.0), (46, 21, 1.5)]
GATPOLY_KEEPOUT = [(1, 0, 1.1), (1, 20, 1.1), (5, 0, 1.1), (5, 23, 0.0), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1),
                   (28, 0, 1.1), (26, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.1)]
CELL_MARGIN_UM = 1.5


def um(value):
    return int(round(value / layout.dbu))


def shapes_near(pairs, box):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_touching(index, box))
    return region


def keepout_near(entries, box):
    region = pya.Region()
    for layer, datatype, spacing in entries:
        shapes = shapes_near([(layer, datatype)], box)
        region += shapes.sized(um(spacing)) if spacing else shapes
    return region


def lattice(tile, size_x, size_y, pitch_x, pitch_y, shift_x=0.0, shift_y=0.0):
    """Boxes on a lattice anchored at (shift_x, shift_y), with their lower left corner in the tile."""
    boxes = pya.Region()
    step_x, step_y, width, height = um(pitch_x), um(pitch_y), um(size_x), um(size_y)
    first_x = -(-(tile.left - um(shift_x)) // step_x) * step_x + um(shift_x)
    first_y = -(-(tile.bottom - um(shift_y)) // step_y) * step_y + um(shift_y)
    for y in range(first_y, tile.top, step_y):
        for x in range(first_x, tile.right, step_x):
            boxes.insert(pya.Box(x, y, x + width, y + height))
    return boxes


def fill_layer(name, layer, patterns, keepout_of, fill_space, blocked=lambda near: pya.Region()):
    """Draw fill boxes on layer/22, on each pattern's lattice, where a box keeps its spacing to all that is
    drawn and lies inside the seal ring."""
    started, count, area = time.time(), 0, 0
    fill_index = layout.layer(layer, 22)
    for pattern in patterns:
        chosen = pya.Region()
        for tile in tiles:
            near = tile.enlarged(um(HALO_UM), um(HALO_UM))
            room = (interior & pya.Region(near)) - blocked(near)
            if room.is_empty():
                continue
            keepout = keepout_of(near) + shapes_near([(layer, 22)], near).sized(um(fill_space))
            chosen += lattice(tile, *pattern).inside(room).not_interacting(keepout)
        top.shapes(fill_index).insert(chosen)
        count, area = count + chosen.count(), area + chosen.area()
    print(f"{name}: {count} fill boxes, {100.0 * area / die_area:.1f}% of the die ({time.time() - started:.0f} s)",
          flush=True)


layout = pya.Layout()
layout.read(input)
top = layout.cell(globals().get("top", "ple_chip"))
die = top.bbox()
die_area = die.area()

# INSIDE THE SEAL RING
interior = shapes_near([EDGE_SEAL], die).merged().holes()
if interior.is_empty():
    raise RuntimeError(f"{input} has no seal ring around {top.name}: stream the seal ring first")

tiles = []
for bottom in range(die.bottom, die.top, um(TILE_UM)):
    for left in range(die.left, die.right, um(TILE_UM)):
        tiles.append(pya.Box(left, bottom, min(left + um(TILE_UM), die.right), min(bottom + um(TILE_UM), die.top)))

# CELL OUTLINES
# Active and poly fill stays outside every placed cell, the core included, so that no device layer is
# drawn over a cell. The seal ring is the only instance that is not a cell of the netlist.
outlines = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring"):
        outlines.insert(instance.bbox())
cell_keepout = outlines.sized(um(CELL_MARGIN_UM)).merged()


def cells_near(near):
    return cell_keepout & pya.Region(near)


# ACTIVE AND POLY
fill_layer("Activ", 1, [(3.4, 3.4, 5.0, 5.0)], lambda near: keepout_near(ACTIV_KEEPOUT, near), 1.6, cells_near)
fill_layer("GatPoly", 5, [(5.0, 1.4, 6.0, 2.3)], lambda near: keepout_near(GATPOLY_KEEPOUT, near), 3.6, cells_near)


# METALS
def metal_keepout(layer, rule):
    # Every datatype of the metal but its fill: drawing, pins, slits, no-fill marks and the cells' own.
    drawn = [(info.layer, info.datatype) for info in layout.layer_infos() if info.layer == layer and info.datatype != 22]

    def keepout(near):
        region = shapes_near(drawn, near).sized(um(rule["space"])) + shapes_near([NO_METAL_FILL], near)
        return region + shapes_near([TRANS], near).sized(um(rule.get("trans", 1.0)))
    return keepout


for name, rule in METALS.items():
    fill_layer(name, rule["layer"], rule["patterns"], metal_keepout(rule["layer"], rule), rule["fill_space"])

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Filled layout written to {output}")
