import os
import sys
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
CORNERS = ("slow", "typ", "fast")


def core_database(path):
    database = odb.dbDatabase.create()
    for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef"):
        odb.read_lef(database, str(PLATFORM / lef))
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "ple_core")
    um = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, 100 * um, 100 * um))
    nets = {}
    for name, direction in (("rst_n", "INPUT"), ("host_valid", "OUTPUT")):
        nets[name] = odb.dbNet.create(block, name)
        odb.dbBTerm.create(nets[name], name).setIoType(direction)

    # One inverter between the ports, beside a filler, a decap and a diode
    # that the hand-off netlist must leave out.
    cells = {"u_inverter": "sg13g2_inv_1", "u_fill": "sg13g2_fill_2", "u_decap": "sg13g2_decap_4",
             "u_antenna": "sg13g2_antennanp"}
    for index, (name, master) in enumerate(cells.items()):
        inst = odb.dbInst.create(block, database.findMaster(master), name)
        inst.setLocation(10 * um * (index + 1), 10 * um)
        inst.setPlacementStatus("PLACED")
    block.findInst("u_inverter").findITerm("A").connect(nets["rst_n"])
    block.findInst("u_inverter").findITerm("Y").connect(nets["host_valid"])
    block.findInst("u_antenna").findITerm("A").connect(nets["rst_n"])

    # A Metal2 wire on each net gives the extraction something to read.
    metal2 = database.getTech().findLayer("Metal2")
    for index, net in enumerate(nets.values()):
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(metal2, "ROUTED")
        encoder.addPoint(5 * um, (20 + 10 * index) * um)
        encoder.addPoint(60 * um, (20 + 10 * index) * um)
        encoder.end()
    odb.write_db(database, str(path))


def chip_database(path):
    database = odb.dbDatabase.create()
    for lef in ("sg13g2_tech.lef", "sg13g2_io.lef"):
        odb.read_lef(database, str(PLATFORM / lef))
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "ple_chip")
    um = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, 1000 * um, 1000 * um))
    net = odb.dbNet.create(block, "rst_n")
    odb.dbBTerm.create(net, "rst_n").setIoType("INPUT")
    pad = odb.dbInst.create(block, database.findMaster("sg13g2_IOPadIn"), "u_pad_rst_n")
    pad.setLocation(300 * um, 140 * um)
    pad.setPlacementStatus("FIRM")
    pad.findITerm("pad").connect(net)
    corner = odb.dbInst.create(block, database.findMaster("sg13g2_Corner"), "u_corner_south_west")
    corner.setLocation(140 * um, 140 * um)
    corner.setPlacementStatus("FIRM")
    odb.write_db(database, str(path))


# A closed build with sign-off parasitics of the slow corner alone, and an
# empty folder, so that the ECO has no build.
root = Path(sys.argv[1])
core = root / "closed" / "ple_core"
chip = root / "closed" / "ple_chip"
for folder in (core / "results", core / "views", chip / "results", root / "closed" / "signoff" / "ple_core" / "parasitics",
               root / "empty"):
    folder.mkdir(parents=True, exist_ok=True)
core_database(core / "results" / "6_final.odb")
chip_database(chip / "results" / "6_final.odb")
(chip / "results" / "6_final.gds").write_bytes(b"stand-in chip layout\n")
(core / "views" / "ple_core.gds").write_bytes(b"stand-in core layout\n")
(core / "views" / "ple_core.lef").write_text("stand-in core abstract\n")
for corner in CORNERS:
    (core / "views" / f"ple_core_{corner}.lib").write_text(f"stand-in {corner} view\n")
(root / "closed" / "signoff" / "ple_core" / "parasitics" / "slow_1p08V_125C.spef").write_text("stand-in slow parasitics\n")
print(f"hand-off cases in {root}")
