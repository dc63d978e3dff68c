import time

import pya

# TILES
# Each tile is filled on its own from the shapes within a halo around it, which is wider than any fill spacing.
# Fill keeps half the fill spacing from the tile's edges, so that no tile needs to see its neighbours' fill.
TILE_UM = 200.0
HALO_UM = 16.0
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# METAL PATTERNS
# Each pattern is (size x, size y, pitch x, pitch y) in um, largest first. Smaller boxes go only where
# the larger ones left room, at the fill-to-fill spacing from them. On Metal1, Metal4 and Metal5 every
# pattern lies on one lattice for the whole die. Metal2 and Metal3 ran short of the 800 um window
# coverage over the core's southern rows, whose wires leave gaps of about 2 um. There each pattern is
# placed with its own origin in every free polygon, and again in what is left, until no box fits, and
# bars of 1 um in both directions follow the squares. Done so on all five metals, the fill took Metal4
# and Metal5 to 57.6%, near the global maximum of 60%.
SQUARES = [(2.0, 2.0, 2.6, 2.6), (1.0, 1.0, 1.6, 1.6)]
BARS = [(2.0, 2.0, 2.6, 2.6), (1.0, 4.0, 1.6, 4.6), (4.0, 1.0, 4.6, 1.6), (1.0, 2.0, 1.6, 2.6), (2.0, 1.0, 2.6, 1.6),
        (1.0, 1.0, 1.6, 1.6)]
METALS = {
    "Metal1": {"layer": 8, "patterns": [(3.5, 3.5, 5.0, 5.0), *SQUARES], "lattice": True,
               "space": 0.42, "fill_space": 0.6},
    "Metal2": {"layer": 10, "patterns": [(3.5, 3.5, 5.0, 5.0), *BARS], "lattice": False,
               "space": 0.42, "fill_space": 0.6},
    "Metal3": {"layer": 30, "patterns": [(3.5, 3.5, 5.5, 5.5), *BARS], "lattice": False,
               "space": 0.42, "fill_space": 0.6},
    "Metal4": {"layer": 50, "patterns": [(3.5, 3.5, 5.5, 5.5), *SQUARES], "lattice": True,
               "space": 0.42, "fill_space": 0.6},
    "Metal5": {"layer": 67, "patterns": [(3.5, 3.5, 5.5, 5.5), *SQUARES], "lattice": True,
               "space": 0.42, "fill_space": 0.6},
    "TopMetal1": {"layer": 126, "patterns": [(5.0, 10.0, 8.05, 13.05)], "lattice": False,
                  "space": 3.0, "fill_space": 3.05, "trans": 4.9},
    "TopMetal2": {"layer": 134, "patterns": [(5.0, 10.0, 8.05, 13.05)], "lattice": False,
                  "space": 3.0, "fill_space": 3.05, "trans": 4.9},
}

# ACTIVE AND POLY PATTERN
# Each poly fill box covers one Activ fill box and overhangs it by 0.3 um on every side (GFil.j asks 0.18).
# Poly boxes keep 0.8 um apart (GFil.c). Two independent lattices overlap partly and break GFil.j, and two
# kept apart cannot both reach their global densities in the pad ring.
UNIT = (4.2, 4.0, 5.0, 5.0)
ACTIV_INSET = 0.3
UNIT_SPACE = 0.8

# Keep-outs of the front-end fill, as (layer, datatype, spacing in um).
ACTIV_KEEPOUT = [(1, 0, 0.42), (1, 20, 0.42), (1, 23, 0.0), (5, 0, 1.1), (6, 0, 1.1), (26, 0, 1.0),
                 (31, 0, 1.0), (32, 0, 1.0), (46, 21, 1.5)]
GATPOLY_KEEPOUT = [(1, 0, 1.1), (1, 20, 1.1), (5, 0, 1.1), (5, 23, 0.0), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1),
                   (28, 0, 1.1), (26, 0, 1.1), (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.1)]
CELL_MARGIN_UM = 1.5

# Keep-outs are sized a little beyond each spacing, because a sized 45-degree edge can land a grid step
# short of it, and fill boxes may touch their keep-out.
ROUNDING_UM = 0.005
GRID_UM = 0.005


def um(value):
    return int(round(value / layout.dbu))


def shapes_near(pairs, box, skipped_cells=()):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec_touching(index, box)
            shapes.unselect_cells(list(skipped_cells))
            region.insert(shapes)
    return region


def keepout_near(entries, box, skipped_cells):
    region = pya.Region()
    for layer, datatype, spacing in entries:
        shapes = shapes_near([(layer, datatype)], box, skipped_cells)
        region += shapes.sized(um(spacing + ROUNDING_UM)) if spacing else shapes
    return region


# PLACEMENT
# KLayout's fill routine places instances of a one-box cell. They go into a scratch layout and are read
# back as boxes, so that the filled layout gains no cells.
scratch = pya.Layout()
box_cells = {}


# The fill runs in units of the 5 nm manufacturing grid. Without a fixed origin, KLayout's fill picks one
# for each polygon at any database unit, and a free polygon with a sloped edge (the seal ring's corners,
# keep-outs of 45-degree wires) then gets every box of it off the grid.
def to_grid(value):
    return int(round(value / GRID_UM))


def place(free, pattern, space, lattice):
    """Boxes of one pattern that fit in free, and the part of free that stays at the spacing from them."""
    size_x, size_y, pitch_x, pitch_y = [to_grid(value) for value in pattern]
    if (size_x, size_y) not in box_cells:
        cell = scratch.create_cell(f"box_{size_x}_{size_y}")
        cell.shapes(scratch.layer(1, 0)).insert(pya.Box(0, 0, size_x, size_y))
        box_cells[(size_x, size_y)] = cell.cell_index()
    target = scratch.create_cell("placed")
    arguments = (target, box_cells[(size_x, size_y)], pya.Box(0, 0, size_x, size_y), pya.Vector(pitch_x, 0),
                 pya.Vector(0, pitch_y))
    free_on_grid = free.transformed(to_grid_units)
    if lattice:
        free_on_grid.fill(*arguments, to_grid_units * die.p1, None, pya.Vector(to_grid(space), to_grid(space)))
    else:
        free_on_grid.fill_multi(*arguments, pya.Vector(to_grid(space), to_grid(space)))
    boxes = pya.Region()
    boxes.insert(target.begin_shapes_rec(scratch.layer(1, 0)))
    boxes.transform(to_grid_units.inverted())
    scratch.delete_cell(target.cell_index())

    # Vertices of free off the grid are rounded on the way in, so a box can reach a grid step past a sloped
    # edge. Such boxes are dropped.
    boxes -= boxes.interacting(boxes - free)

    # Parts of one free polygon can get different origins in the same pass, and their boxes can then come
    # closer than the spacing. Such boxes are dropped, and the smaller patterns fill their place.
    boxes -= boxes.interacting(boxes.space_check(um(space)).edges())
    return boxes, free - boxes.sized(um(space))


def fill_tiles(name, patterns, lattice, keepout_of, space, blocked=lambda near: pya.Region()):
    """Fill boxes of every tile, with the room inside the seal ring less blocked(near) and keepout_of(near)."""
    started, placed = time.time(), pya.Region()
    for tile in tiles:
        near = tile.enlarged(um(HALO_UM), um(HALO_UM))
        inner = tile.enlarged(-um(space / 2), -um(space / 2))
        free = (interior & pya.Region(inner)) - blocked(near)
        if free.is_empty():
            continue
        free -= keepout_of(near)
        for pattern in patterns:
            if free.is_empty():
                break
            boxes, free = place(free, pattern, space, lattice)
            placed += boxes
    print(f"{name}: {placed.count()} fill boxes, {100.0 * placed.area() / die_area:.1f}% of the die "
          f"({time.time() - started:.0f} s)", flush=True)
    return placed


layout = pya.Layout()
layout.read(input)
top = layout.cell(globals().get("top", "ple_chip"))
die = top.bbox()
die_area = die.area()
scratch.dbu = GRID_UM
to_grid_units = pya.ICplxTrans(layout.dbu / GRID_UM)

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
# drawn over a cell. The seal ring is not a cell of the netlist, and the supply vias hold only metal and
# cuts. The shapes inside the cells lie within their keep-out, so the keep-outs of the front-end fill
# are drawn from the other shapes alone.
outlines = pya.Region()
outline_cells = set()
for instance in top.each_inst():
    if not instance.cell.name.startswith(("sealring", "VIA_")):
        outlines.insert(instance.bbox())
        outline_cells.add(instance.cell_index)
cell_keepout = outlines.sized(um(CELL_MARGIN_UM)).merged()


def cells_near(near):
    return cell_keepout & pya.Region(near)


# ACTIVE AND POLY
units = fill_tiles("Activ and GatPoly", [UNIT], False,
                   lambda near: keepout_near(ACTIV_KEEPOUT + GATPOLY_KEEPOUT, near, outline_cells),
                   UNIT_SPACE, cells_near)
activ = units.sized(-um(ACTIV_INSET))
gatpoly = units
top.shapes(layout.layer(1, 22)).insert(activ)
top.shapes(layout.layer(5, 22)).insert(gatpoly)
print(f"Activ fill {100.0 * activ.area() / die_area:.1f}%, GatPoly fill {100.0 * gatpoly.area() / die_area:.1f}% "
      "of the die", flush=True)


# METALS
def metal_keepout(layer, rule):
    # Every datatype of the metal but its fill: drawing, pins, slits, no-fill marks and the cells' own.
    drawn = [(info.layer, info.datatype) for info in layout.layer_infos() if info.layer == layer and info.datatype != 22]

    def keepout(near):
        region = shapes_near(drawn, near).sized(um(rule["space"] + ROUNDING_UM)) + shapes_near([NO_METAL_FILL], near)
        return region + shapes_near([TRANS], near).sized(um(rule.get("trans", 1.0) + ROUNDING_UM))
    return keepout


for name, rule in METALS.items():
    placed = fill_tiles(name, rule["patterns"], rule["lattice"], metal_keepout(rule["layer"], rule), rule["fill_space"])
    top.shapes(layout.layer(rule["layer"], 22)).insert(placed)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
print(f"Filled layout written to {output}")
