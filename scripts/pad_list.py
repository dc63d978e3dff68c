import argparse
import sys
from pathlib import Path

import odb

PAD_TYPES = {"PAD", "PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER"}
SUPPLY_PINS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss"}
SIDES = ("West", "North", "East", "South")

parser = argparse.ArgumentParser(description="Pad list of ple_chip as a reStructuredText table.")
parser.add_argument("--database", required=True, help="the chip's final database")
parser.add_argument("--out", required=True, help="table to write")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL pad-list: {reason}")
    sys.exit(1)


if not Path(arguments.database).is_file():
    fail(f"no database {arguments.database}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, arguments.database)
except Exception as error:
    fail(f"cannot read {arguments.database} ({error})")
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{arguments.database} holds no design")
block = chip.getBlock()
um = block.getDbUnitsPerMicron()
die = block.getDieArea()

# PADS
rows, problems = [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in PAD_TYPES:
        continue
    name = inst.getName()
    if not inst.isPlaced():
        problems.append(f"{name} is not placed")
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"West": x - die.xMin(), "East": die.xMax() - x, "South": y - die.yMin(), "North": die.yMax() - y}
    side = min(distances, key=distances.get)
    along = y - die.yMin() if side in ("West", "East") else x - die.xMin()

    nets = {}
    for pin in ("vdd", "vss", "iovdd", "iovss"):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
        if net is None:
            problems.append(f"{name} has no net on its {pin} pin")
        else:
            nets[pin] = net.getName()
    domain = f"{nets.get('vdd', '?')}/{nets.get('vss', '?')}, {nets.get('iovdd', '?')}/{nets.get('iovss', '?')}"

    if master.getName() in SUPPLY_PINS:
        pin = SUPPLY_PINS[master.getName()]
        signal = nets.get(pin, "?")
        net = inst.findITerm(pin).getNet()
        direction = "ground" if net is not None and net.getSigType() == "GROUND" else "power"
    else:
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm else None
        ports = [bterm for bterm in net.getBTerms()] if net is not None else []
        if len(ports) != 1:
            problems.append(f"{name} reaches {len(ports)} chip ports from its pad pin, not one")
            continue
        signal = ports[0].getName()
        direction = ports[0].getIoType().lower()
    rows.append((SIDES.index(side), along, name, side, x, y, master.getName(), signal, direction, domain))

if not rows and not problems:
    fail(f"{arguments.database} has no pads")
if problems:
    fail("; ".join(problems))

# TABLE
rows.sort()
header = ("pad", "side", "along (um)", "x (um)", "y (um)", "cell", "signal", "direction", "supply domain")
cells = [header] + [(name, side, f"{along / um:.2f}", f"{x / um:.2f}", f"{y / um:.2f}", cell, signal, direction, domain)
                    for _, along, name, side, x, y, cell, signal, direction, domain in rows]
widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [f".. Written by scripts/pad_list.py from {arguments.database}.", "", rule,
         "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
lines.append(rule)
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text("\n".join(lines) + "\n")
counts = {side: sum(1 for row in rows if row[3] == side) for side in SIDES}
print(f"pad-list: {len(rows)} pads ({', '.join(f'{side} {count}' for side, count in counts.items())}) in {arguments.out}")
