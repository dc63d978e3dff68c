import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

import odb

CORE_VOLTS = 1.2
IO_VOLTS = 3.3
CORE_RAILS = ("VDD", "VSS")
GRID_LAYERS = ("TopMetal1", "TopMetal2")
PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
PAD_PINS = {"VDD": "vdd", "VSS": "vss", "IOVDD": "iovdd", "IOVSS": "iovss"}
# Pins of the kit's cells are matched to the solution but not judged here.
# The pad limit below covers the pad ring's rail.
KINDS = ("ring", "strap", "stub", "stub via array", "strap via array", "lower wire", "lower via array", "core pin")

# The pads' sum must meet signoff's power figure within this share, so that a
# solution of another database or of part of the grid is caught.
BALANCE = 0.05

# ESTIMATE
# Core: the integration notes' 150 mW at 1.2 V (11 SRAMs accessed every cycle
# and 40 mW of logic and clock tree). I/O: every output drives the 10 pF board
# load from the 3.3 V I/O supply, host_clk at 66.7 MHz, each host data, valid
# and frame-start output changing at most once a host cycle (a full swing every
# 30 ns), and spi_miso at most once an SPI cycle.
ESTIMATE_CORE_MW = 150.0
BOARD_PF = 10.0
IO_OUTPUTS = [("host_clk", 1, 66.67), ("host data, valid, frame start", 18, 33.33), ("spi_miso", 1, 12.5)]

parser = argparse.ArgumentParser(
    description="Current of each supply pad and of the supply ring, straps, pad stubs and their via arrays of "
                "ple_chip against the technology LEF's DCCURRENTDENSITY. With signoff's IR solution, every "
                "element carries the current that the solution puts through it. With the estimate, every "
                "element is held to its rail's whole current.")
parser.add_argument("--database", required=True, help="ple_chip's database")
parser.add_argument("--tech-lef", required=True)
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--report", help="signoff's report.json of ple_chip, for the power figures")
source.add_argument("--estimate", action="store_true", help="the specification's estimate in place of signoff's power")
parser.add_argument("--ir", help="signoff's ir folder of ple_chip, with VDD.current.csv and VSS.current.csv")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL check-supply-current: {reason}")
    sys.exit(1)


if arguments.report and not arguments.ir:
    fail("signoff's power figures need its IR solution as well (--ir)")

# LIMITS FROM THE TECHNOLOGY LEF
# Routing layers in mA per um of width, cut layers in mA per cut.
if not os.path.isfile(arguments.tech_lef):
    fail(f"missing {arguments.tech_lef}")
with open(arguments.tech_lef) as stream:
    lef = re.sub(r"#.*", "", stream.read())
density = {name: float(value) for name, body in re.findall(r"(?ms)^\s*LAYER\s+(\w+)\s*$(.*?)^\s*END\s+\1\b", lef)
           for value in re.findall(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)}
if not all(layer in density for layer in GRID_LAYERS):
    fail(f"{arguments.tech_lef} gives no DCCURRENTDENSITY for {', '.join(GRID_LAYERS)}")

# CURRENT OF EACH RAIL
if arguments.estimate:
    core_ma = ESTIMATE_CORE_MW / CORE_VOLTS
    io_ma = sum(count * BOARD_PF * 1e-12 * IO_VOLTS * megahertz * 1e6 * 1e3 for _, count, megahertz in IO_OUTPUTS)
    origin = f"the specification's estimate ({ESTIMATE_CORE_MW:g} mW core, 10 pF outputs), whole rail in every element"
else:
    try:
        with open(arguments.report) as stream:
            figures = json.load(stream).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.report} ({error})")
    if "power_mw" not in figures or "pad_power_mw" not in figures:
        fail(f"{arguments.report} has no power_mw and pad_power_mw figures")
    core_ma = (figures["power_mw"] - figures["pad_power_mw"]) / CORE_VOLTS
    io_ma = figures["pad_power_mw"] / IO_VOLTS
    origin = (f"signoff's IR solution and power ({figures['power_mw']:.1f} mW, "
              f"of which pads {figures['pad_power_mw']:.1f} mW)")
rail_ma = {"VDD": core_ma, "VSS": core_ma, "IOVDD": io_ma, "IOVSS": io_ma}

# DATABASE
if not os.path.isfile(arguments.database):
    fail(f"missing {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
io_cells = [instance.getBBox() for instance in block.getInsts() if instance.getMaster().isPad()]


def across(box):
    return min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) / micron


def overlaps(one, other):
    return one.xMin() < other.xMax() and other.xMin() < one.xMax() and one.yMin() < other.yMax() and other.yMin() < one.yMax()


def inside(box, x, y):
    return box.xMin() - 1 <= x <= box.xMax() + 1 and box.yMin() - 1 <= y <= box.yMax() + 1


# PAD CELLS
# A supply pad takes its current in from the bond pad and hands it to the pad
# ring's rail of its net, which runs through every I/O cell. Its limit is the
# smaller of the two: the pin edge at the bond pad across all its layers, and
# the rail in one direction across all its layers.
def pad_limit(master, pin_name):
    entry, rail = defaultdict(float), defaultdict(float)
    width = master.getWidth()
    for terminal in master.getMTerms():
        if terminal.getName() != pin_name:
            continue
        for pin in terminal.getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer().getName()
                if layer not in density:
                    continue
                if box.xMin() == 0 and box.xMax() == width:
                    rail[layer] += (box.yMax() - box.yMin()) / micron * density[layer]
                else:
                    entry[layer] += (box.xMax() - box.xMin()) / micron * density[layer]
    return min(sum(entry.values()) or float("inf"), sum(rail.values()) or float("inf"))


# GRID ELEMENTS
# Wires are judged by their width across, via arrays by their cuts. A stub is
# a TopMetal wire that reaches into an I/O cell, and its via arrays are those
# on its own layer within it.
class Element:
    def __init__(self, kind, box, layers, limit, name):
        self.kind, self.box, self.layers, self.limit, self.name = kind, box, layers, limit, name
        self.current = None

    def where(self):
        return f"{self.name} at ({(self.box.xMin() + self.box.xMax()) / 2 / micron:.1f}, " \
               f"{(self.box.yMin() + self.box.yMax()) / 2 / micron:.1f}) um"


def via_cuts(box):
    via = box.getBlockVia() or box.getTechVia()
    cuts = [cut for cut in via.getBoxes() if cut.getTechLayer() and cut.getTechLayer().getType() == "CUT"]
    return via, cuts


def grid_elements(net):
    shapes = [box for wire in net.getSWires() for box in wire.getWires()]
    wires = [box for box in shapes if not box.isVia()]
    elements = []
    for box in wires:
        layer = box.getTechLayer().getName()
        if layer not in GRID_LAYERS or layer not in density:
            elements.append(Element("lower wire", box, (layer,), across(box) * density.get(layer, 0),
                                    f"{across(box):g} um {layer} lower wire"))
            continue
        if box.getWireShapeType() == "RING":
            kind = "ring"
        elif any(overlaps(box, cell) for cell in io_cells):
            kind = "stub"
        else:
            kind = "strap"
        elements.append(Element(kind, box, (layer,), across(box) * density[layer], f"{across(box):g} um {layer} {kind}"))
    stubs = [element for element in elements if element.kind == "stub"]
    for box in shapes:
        if not box.isVia():
            continue
        via, cuts = via_cuts(box)
        layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
        cut_layer = cuts[0].getTechLayer().getName() if cuts else ""
        limit = len(cuts) * density.get(cut_layer, 0)
        if any(stub.layers[0] in layers and overlaps(box, stub.box) for stub in stubs):
            kind = "stub via array"
        elif cut_layer == "TopVia2":
            kind = "strap via array"
        else:
            kind = "lower via array"
        elements.append(Element(kind, box, layers, limit, f"{len(cuts)}-cut {cut_layer} {kind}"))
    for terminal in net.getITerms():
        instance = terminal.getInst()
        if instance.getName() == "u_core":
            kind = "core pin"
        elif instance.getMaster().isPad():
            kind = "pad ring rail"
        else:
            kind = "cell pin"
        for tech_layer, box in terminal.getGeometries():
            layer = tech_layer.getName()
            elements.append(Element(kind, box, (layer,), across(box) * density.get(layer, 0),
                                    f"{across(box):g} um {layer} {kind} of {instance.getName()}"))
    return elements


# SPATIAL INDEX
BUCKET = 50 * micron


def index(elements):
    buckets = defaultdict(list)
    for element in elements:
        for column in range(element.box.xMin() // BUCKET, element.box.xMax() // BUCKET + 1):
            for row in range(element.box.yMin() // BUCKET, element.box.yMax() // BUCKET + 1):
                buckets[column, row].append(element)
    return buckets


def near(buckets, x, y):
    return buckets.get((x // BUCKET, y // BUCKET), [])


# IR SOLUTION
# Each row is one resistor between two nodes. A row on one layer is a piece of
# wire, and it belongs to every wire of that layer holding one of its nodes,
# since the solver joins overlapping wires by pieces that run from one to the
# other. A row between layers is part of the via array at that place, and the
# array carries the sum of its rows.
def read_solution(rail, elements):
    path = os.path.join(arguments.ir, f"{rail}.current.csv")
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    if not rows or [word.strip() for word in rows[0]] != header:
        fail(f"{path} does not begin with the columns {', '.join(header)}")
    resistors = []
    for number, row in enumerate(rows[1:], 2):
        try:
            resistors.append((row[0], round(float(row[1]) * micron), round(float(row[2]) * micron),
                              row[3], round(float(row[4]) * micron), round(float(row[5]) * micron),
                              abs(float(row[6])) * 1e3))
        except (IndexError, ValueError):
            fail(f"{path} line {number} cannot be read")
    if not resistors:
        fail(f"{path} has no rows")

    buckets = index(elements)
    unmatched = []
    for first_layer, x0, y0, second_layer, x1, y1, milliamps in resistors:
        if first_layer == second_layer:
            owners = {element for x, y in ((x0, y0), (x1, y1)) for element in near(buckets, x, y)
                      if first_layer in element.layers and inside(element.box, x, y)}
            for element in owners:
                if len(element.layers) == 1:
                    element.current = max(element.current or 0.0, milliamps)
        else:
            owners = {element for x, y in ((x0, y0), (x1, y1)) for element in near(buckets, x, y)
                      if set(element.layers) == {first_layer, second_layer} and inside(element.box, x, y)}
            if owners:
                owner = min(owners, key=lambda element: element.limit)
                owner.current = (owner.current or 0.0) + milliamps
            else:
                # A cell's own pin shapes on two layers, joined inside the cell
                owners = [element for x, y, layer in ((x0, y0, first_layer), (x1, y1, second_layer))
                          for element in near(buckets, x, y) if element.layers == (layer,) and inside(element.box, x, y)]
                if not all(any(element.layers == (layer,) for element in owners) for layer in (first_layer, second_layer)) \
                        or not any(element.kind.endswith(("pin", "rail")) for element in owners):
                    owners = []
        if not owners:
            unmatched.append(f"{first_layer} ({x0 / micron:g}, {y0 / micron:g}) to {second_layer} "
                             f"({x1 / micron:g}, {y1 / micron:g})")
    return resistors, unmatched


# PAD CURRENT
# The current that leaves a supply pad's cell, summed over every resistor with
# one node inside the cell and one outside. It also counts what passes through
# the cell along the pad ring's rail, so it errs high.
def pad_current(resistors, cell):
    return sum(milliamps for _, x0, y0, _, x1, y1, milliamps in resistors
               if inside(cell, x0, y0) != inside(cell, x1, y1))


# JUDGEMENT
problems, lines, notes = [], [], []


def judge(rail, element, current):
    if element.limit <= 0:
        problems.append(f"{rail} {element.where()} has no current limit in {arguments.tech_lef}")
    elif current > element.limit:
        problems.append(f"{rail} {element.where()} carries {current:.1f} mA over its {element.limit:.0f} mA")


for rail, master_name in PADS.items():
    pads = [instance for instance in block.getInsts() if instance.getMaster().getName() == master_name]
    if not pads:
        problems.append(f"{rail} has no {master_name}")
        continue
    limit = pad_limit(pads[0].getMaster(), PAD_PINS[rail])
    if limit == float("inf"):
        problems.append(f"{master_name} has no {PAD_PINS[rail]} pin on a layer with a current limit")
        continue

    # PADS OF THE I/O SUPPLIES
    # They have no grid of the chip's own and no IR solution, so one pad is
    # held to its whole rail.
    if rail not in CORE_RAILS:
        if rail_ma[rail] > limit:
            problems.append(f"{rail} {rail_ma[rail]:.1f} mA over the pad's {limit:.0f} mA")
        lines.append(f"{rail} {rail_ma[rail]:.1f} mA in {len(pads)} pads, each held to all of it (pad {limit:.0f} mA)")
        continue

    net = block.findNet(rail)
    elements = grid_elements(net) if net else []
    judged = [element for element in elements if element.kind in KINDS[:4]]
    if not any(element.kind == "ring" for element in judged):
        problems.append(f"{rail} has no ring on {' or '.join(GRID_LAYERS)}")
    stubs = [element for element in judged if element.kind == "stub"]
    if not stubs:
        problems.append(f"{rail} has no stub from a pad to its ring")
    alone = [pad.getName() for pad in pads if not any(overlaps(stub.box, pad.getBBox()) for stub in stubs)]
    if alone:
        notes.append(f"{rail}: {', '.join(sorted(alone))} reach the ring only along the pad ring's {PAD_PINS[rail]} rail")

    # ESTIMATE
    if arguments.estimate:
        worst = {}
        for element in judged:
            judge(rail, element, rail_ma[rail])
            if element.limit > 0 and (element.kind not in worst or element.limit < worst[element.kind].limit):
                worst[element.kind] = element
        if rail_ma[rail] > limit:
            problems.append(f"{rail} {rail_ma[rail]:.1f} mA over the pad's {limit:.0f} mA")
        lines.append(f"{rail} {rail_ma[rail]:.1f} mA in {len(pads)} pads (pad {limit:.0f} mA), smallest "
                     + ", ".join(f"{kind} {worst[kind].limit:.0f} mA" for kind in KINDS if kind in worst))
        continue

    # SOLUTION
    resistors, unmatched = read_solution(rail, elements)
    if unmatched:
        problems.append(f"{rail} {len(unmatched)} of {len(resistors)} resistors of the IR solution match no grid "
                        f"shape in {arguments.database} (first {unmatched[0]}, last {unmatched[-1]})")
    silent = [element for element in elements if element.kind in KINDS[:7] and element.current is None]
    if silent:
        problems.append(f"{rail} {len(silent)} grid elements have no resistor in the IR solution "
                        f"(first {silent[0].where()})")

    pad_ma = {pad.getName(): pad_current(resistors, pad.getBBox()) for pad in pads}
    total = sum(pad_ma.values())
    if abs(total - rail_ma[rail]) > BALANCE * rail_ma[rail]:
        problems.append(f"{rail} pads feed {total:.1f} mA in the IR solution against {rail_ma[rail]:.1f} mA "
                        f"from signoff's power")
    for name, current in sorted(pad_ma.items()):
        if current > limit:
            problems.append(f"{rail} pad {name} {current:.1f} mA over the pad's {limit:.0f} mA")
    heaviest = max(pad_ma, key=pad_ma.get)
    line = f"{rail} {total:.1f} mA in {len(pads)} pads (worst {heaviest} {pad_ma[heaviest]:.1f} of {limit:.0f} mA)"

    for kind in KINDS:
        members = [element for element in elements if element.kind == kind and element.current is not None]
        for element in members:
            judge(rail, element, element.current)
        if members:
            worst = max(members, key=lambda element: element.current / element.limit if element.limit > 0 else float("inf"))
            line += f", {kind} {worst.current:.2f} of {worst.limit:.1f} mA"
            print(f"{rail} worst {kind}: {worst.current:.3f} mA of {worst.limit:.1f} mA, {worst.where()}")
    lines.append(line)

# VERDICT
for note in notes:
    print(f"note: {note}")
summary = f"from {origin}: " + "; ".join(lines)
if problems:
    fail("; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else "") + f" ({summary})")
print(f"PASS check-supply-current: {summary}")
