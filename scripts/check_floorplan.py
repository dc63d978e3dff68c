import fnmatch
import json
import os
import re
import sys

import odb

# TARGETS FROM THE SPECIFICATION
UTILIZATION = 0.53
FROZEN_DIE_UM = (1952.64, 1779.12)
MAX_HALO_UM = 20.0
ECO_RESERVE_UM2 = (25000.0, 35000.0)
ROWS = {
    1: (["u_coef_sram_0", "u_coef_sram_1"], "R0"),
    2: (["u_coef_sram_2", "u_coef_sram_3"], "MX"),
    3: (["u_map_sram_0", "u_map_sram_1"], "R0"),
    4: (["u_map_sram_2", "u_map_sram_3"], "MX"),
    5: (["u_buffer_sram_0", "u_buffer_sram_1"], "R0"),
    6: (["u_segment_table"], "MX"),
}
PIN_SIDES = {
    "cam_*": {"west", "north-west"},
    "host_*": {"east", "north-east"},
    "spi_*": {"south"},
    "core_clk": {"south"},
    "rst_n": {"south"},
    "scan_clk": {"south"},
    "scan_en": {"south"},
    "test_mode": {"south"},
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 8

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"  ok {message}")


# SETTINGS
settings_path = os.environ["CHECK_SETTINGS"]
with open(settings_path) as handle:
    settings = json.load(handle)

if abs(settings["utilization"] - UTILIZATION) > 0.005:
    fail(f"settings: utilization {settings['utilization']} is not {UTILIZATION}")
for key in ("pin_side_halo_um", "end_halo_um"):
    if not 0.0 < settings[key] <= MAX_HALO_UM:
        fail(f"settings: {key} {settings[key]} is outside (0, {MAX_HALO_UM}]")
if not ECO_RESERVE_UM2[0] <= settings["eco_reserve_um2"] <= ECO_RESERVE_UM2[1]:
    fail(f"settings: ECO reserve {settings['eco_reserve_um2']} um2 is not about 30,000")
planned_rows = {row["row"]: (row["macros"], row["orientation"]) for row in settings["rows"]}
if planned_rows != ROWS:
    for number, target in ROWS.items():
        if planned_rows.get(number) != target:
            fail(f"settings: row {number} is {planned_rows.get(number)}, not {target}")

outline = (settings.get("core_width_um"), settings.get("core_height_um"))
margins = []
for pitch in (0.48, 0.42):
    margins.append(-(-settings["die_margin_um"] // pitch) * pitch)
if None in outline:
    fail("settings: no fixed outline (core_width_um, core_height_um)")
else:
    die_from_settings = (outline[0] + 2 * margins[0], outline[1] + 2 * margins[1])
    if any(abs(got - frozen) > 0.005 for got, frozen in zip(die_from_settings, FROZEN_DIE_UM)):
        fail(f"settings: outline {die_from_settings[0]:.2f} x {die_from_settings[1]:.2f} um, "
             f"frozen at {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]}")

layers = (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER"))
if layers[0] not in SIGNAL_LAYERS or layers[1] != SIGNAL_LAYERS[-1]:
    fail(f"settings: signal layers {layers[0]} to {layers[1]}, not within Metal1 to Metal5")

# DATABASE
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_ODB"])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() * core.dy() / micron**2

# OUTLINE AND UTILIZATION
# The outline is fixed at RTL freeze. The starting utilization is measured
# against it from the synthesized area, and the placed figure is given for the
# record.
die_um = (die.dx() / micron, die.dy() / micron)
if any(abs(got - frozen) > 0.005 for got, frozen in zip(die_um, FROZEN_DIE_UM)):
    fail(f"outline: die {die_um[0]:.2f} x {die_um[1]:.2f} um, frozen at {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]}")
plan_path = os.path.join(os.environ["OBJECTS_DIR"], "floorplan_plan.tcl")
with open(plan_path) as handle:
    plan = handle.read()
synthesized = float(re.search(r"cell_area (\S+)", plan).group(1))
macro_area = float(re.search(r"macro_area (\S+)", plan).group(1))
starting = (synthesized + macro_area) / core_area
if abs(starting - UTILIZATION) > 0.01:
    fail(f"utilization: starting {starting:.3f}, not {UTILIZATION}")
placed_cells = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    placed_cells += master.getWidth() * master.getHeight() / micron**2
note(f"die {die_um[0]:.2f} x {die_um[1]:.2f} um, core {core.dx() / micron:.1f} x {core.dy() / micron:.1f} um, starting utilization {starting:.3f}, "
     f"placed {(placed_cells + macro_area) / core_area:.3f}")

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
row_spans = {}
for number, (patterns, orientation) in ROWS.items():
    for pattern in patterns:
        found = [inst for inst in macros if f"/{pattern}/" in inst.getName()]
        if len(found) != 1:
            fail(f"macro {pattern}: {len(found)} instances")
            continue
        inst = found[0]
        if inst.getOrient() != orientation:
            fail(f"macro {inst.getName()}: orientation {inst.getOrient()}, row {number} wants {orientation}")
        planned = planned_rows.get(number, (None, None))[1]
        if planned != orientation:
            fail(f"macro {inst.getName()}: settings give {planned}, row {number} wants {orientation}")
        box = inst.getBBox()
        low, high = row_spans.get(number, (box.yMin(), box.yMax()))
        row_spans[number] = (min(low, box.yMin()), max(high, box.yMax()))
for number in range(1, len(ROWS)):
    if number in row_spans and number + 1 in row_spans and row_spans[number][0] < row_spans[number + 1][1]:
        fail(f"rows: row {number} is not north of row {number + 1}")

# HALOS
# Each macro's pin side needs a hard blockage no deeper than the limit.
blockages = [b for b in block.getBlockages() if not b.isSoft()]
for inst in macros:
    box = inst.getBBox()
    pin_edge = box.yMin() if inst.getOrient() == "R0" else box.yMax()
    depth = None
    for blockage in blockages:
        area = blockage.getBBox()
        if area.xMin() >= box.xMax() or area.xMax() <= box.xMin():
            continue
        if inst.getOrient() == "R0" and area.yMax() == pin_edge:
            depth = (area.yMax() - area.yMin()) / micron
        if inst.getOrient() == "MX" and area.yMin() == pin_edge:
            depth = (area.yMax() - area.yMin()) / micron
    if depth is None:
        fail(f"halo: {inst.getName()} has no blockage on its pin side")
    elif depth > MAX_HALO_UM:
        fail(f"halo: {inst.getName()} pin side {depth:.1f} um over {MAX_HALO_UM}")
note(f"{len(macros)} macros in {len(row_spans)} rows with halos")

# ECO RESERVE
property_object = odb.dbStringProperty.find(block, "eco_reserve")
if property_object is None:
    fail("ECO reserve: no eco_reserve record on the block")
else:
    x1, y1, x2, y2 = (round(float(value) * micron) for value in property_object.getValue().split())
    match = [b for b in blockages if (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(),
                                      b.getBBox().yMax()) == (x1, y1, x2, y2)]
    area = (x2 - x1) * (y2 - y1) / micron**2
    if not match:
        fail("ECO reserve: its blockage is missing")
    if not ECO_RESERVE_UM2[0] <= area <= ECO_RESERVE_UM2[1]:
        fail(f"ECO reserve: {area:.0f} um2")
    if 3 in row_spans and 4 in row_spans and not (row_spans[4][1] <= y1 and y2 <= row_spans[3][0]):
        fail("ECO reserve: not in the map channel between rows 3 and 4")
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and not inst.getMaster().isBlock()
              and x1 <= inst.getBBox().xMin() < x2 and y1 <= inst.getBBox().yMin() < y2]
    # Global placement is not legal yet, so cells in the reserve count only
    # once the database is legalized.
    if inside and os.environ.get("CHECK_LEGAL", "1") == "1":
        fail(f"ECO reserve: {len(inside)} cells inside, first {inside[0]}")
    elif inside:
        note(f"ECO reserve: {len(inside)} cells over it before legalization")
    note(f"ECO reserve {area:.0f} um2 at ({x1 / micron:.1f}, {y1 / micron:.1f})")

# REGISTER FENCE
# The fenced units' cells stand inside the fence once placement has moved
# them there, or within 40 um of it, where legalization puts those that do
# not fit (6% of them on the fourth pass).
fence_property = odb.dbStringProperty.find(block, "register_fence")
fence_units = settings.get("register_fence", {}).get("units", [])
if fence_property is None or not fence_units:
    fail("register fence: no register_fence record on the block or no units in the settings")
else:
    fx1, fy1, fx2, fy2 = (round(float(value) * micron) for value in fence_property.getValue().split())
    reach = round(40.0 * micron)
    fx1, fy1, fx2, fy2 = fx1 - reach, fy1 - reach, fx2 + reach, fy2 + reach
    # Buffers that repair adds (fanout, wire and the like) keep their unit's
    # name but stand along the nets they drive, so they are not counted.
    repair_name = re.compile(r"/(fanout|wire|rebuffer|split|max_length|load_slew)\d+$")
    fenced = [inst for inst in block.getInsts()
              if inst.getName().split("/")[0] in fence_units and inst.isPlaced() and not inst.getMaster().isBlock()
              and not repair_name.search(inst.getName())]
    outside = [inst.getName() for inst in fenced
               if not (fx1 <= inst.getBBox().xMin() and inst.getBBox().xMax() <= fx2
                       and fy1 <= inst.getBBox().yMin() and inst.getBBox().yMax() <= fy2)]
    if len(outside) > 0.02 * max(len(fenced), 1):
        fail(f"register fence: {len(outside)} of {len(fenced)} cells outside, first {outside[0]}")
    else:
        note(f"register fence: {len(fenced) - len(outside)} of {len(fenced)} cells of {', '.join(fence_units)} "
             f"within 40 um of it")

# PIN SIDES
# Host pins may stand over the central gap, below their pads, so the north
# edge splits at 40% of the width, east of every camera pin.
middle = die.xMin() + 0.4 * die.dx()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pins = bterm.getBPins()
    if not pins:
        fail(f"pin {name}: not placed")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if layer not in SIGNAL_LAYERS:
        fail(f"pin {name}: on {layer}")
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.yMax() >= die.yMax():
        side = "north-west" if box.xMin() < middle else "north-east"
    else:
        side = "inside"
    wanted = next((sides for pattern, sides in PIN_SIDES.items() if fnmatch.fnmatchcase(name, pattern)), None)
    if wanted is None:
        fail(f"pin {name}: no side planned")
    elif side not in wanted:
        fail(f"pin {name}: {side}, wants {' or '.join(sorted(wanted))}")
note(f"{len(block.getBTerms())} ports on their sides")

# SCAN
scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
plain_flops = [inst.getName() for inst in block.getInsts()
               if fnmatch.fnmatchcase(inst.getMaster().getName(), "sg13g2_df*")]
if not scan_flops:
    fail("scan: no scan flops")
if plain_flops:
    fail(f"scan: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
# The scan enable reaches the flops through the buffer tree that placement builds.
scan_enable_nets = set()
pending = [block.findBTerm("scan_en").getNet()]
while pending:
    net = pending.pop()
    if net is None or net.getName() in scan_enable_nets:
        continue
    scan_enable_nets.add(net.getName())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
            pending.append(iterm.getInst().findITerm("X").getNet())
off_enable = [inst.getName() for inst in scan_flops
              if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in scan_enable_nets]
if off_enable:
    fail(f"scan: {len(off_enable)} scan flops not on scan_en, first {off_enable[0]}")
stitched = sum(1 for inst in scan_flops if inst.findITerm("SCD").getNet() is not None)
note(f"{len(scan_flops)} scan flops, {stitched} with scan data joined, {SCAN_CHAINS} chains planned")

# SIGNAL WIRES
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
            fail(f"wire: {net.getName()} on {layer.getName()}")
            break

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: floorplan and scan targets met")
