import os
import sys
from pathlib import Path

import odb

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
LEFS = ["sg13g2_tech.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]
DIE_UM = 1000
RING_UM = 140
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "IOVDD": "POWER", "IOVSS": "GROUND"}
PORTS = {"cam_pclk": "INPUT", "core_clk": "INPUT", "host_clk": "OUTPUT"}

# PADS
# name, cell, side, lower-left corner of the placed cell in um, port
PADS = [
    ("u_pad_cam_pclk", "sg13g2_IOPadIn", "west", (140, 550), "cam_pclk"),
    ("u_pad_iovss_north", "sg13g2_IOPadIOVss", "north", (600, 680), None),
    ("u_pad_host_clk", "sg13g2_IOPadOut16mA", "east", (680, 400), "host_clk"),
    ("u_pad_core_clk", "sg13g2_IOPadIn", "south", (300, 140), "core_clk"),
    ("u_pad_vdd_south", "sg13g2_IOPadVdd", "south", (500, 140), None),
]
ORIENTS = {"south": "R0", "north": "MX", "west": "R270", "east": "R90"}


def build(output, with_pads=True, open_pad=None):
    database = odb.dbDatabase.create()
    for lef in LEFS:
        odb.read_lef(database, str(PLATFORM / lef))
    tech = database.getTech()
    chip = odb.dbChip.create(database, tech)
    block = odb.dbBlock.create(chip, "ple_chip")
    um = block.getDbUnitsPerMicron()
    block.setDieArea(odb.Rect(0, 0, DIE_UM * um, DIE_UM * um))

    nets = {}
    for name, use in SUPPLIES.items():
        net = odb.dbNet.create(block, name)
        net.setSigType(use)
        net.setSpecial()
        odb.dbBTerm.create(net, name).setIoType("INOUT")
        nets[name] = net
    for name, direction in PORTS.items():
        net = odb.dbNet.create(block, name)
        odb.dbBTerm.create(net, name).setIoType(direction)
        nets[name] = net

    # Corner and filler are pad-ring cells, but no pads.
    corner = odb.dbInst.create(block, database.findMaster("sg13g2_Corner"), "u_corner_south_west")
    corner.setLocation(RING_UM * um, RING_UM * um)
    corner.setPlacementStatus("FIRM")
    filler = odb.dbInst.create(block, database.findMaster("sg13g2_Filler200"), "u_io_fill_south")
    filler.setLocation(400 * um, RING_UM * um)
    filler.setPlacementStatus("FIRM")

    if with_pads:
        for name, cell, side, (x, y), port in PADS:
            pad = odb.dbInst.create(block, database.findMaster(cell), name)
            pad.setOrient(ORIENTS[side])
            pad.setLocation(x * um, y * um)
            box = pad.getBBox()
            pad.setLocation(2 * x * um - box.xMin(), 2 * y * um - box.yMin())
            pad.setPlacementStatus("FIRM")
            for pin, net_name in (("vdd", "VDD"), ("vss", "VSS"), ("iovdd", "IOVDD"), ("iovss", "IOVSS")):
                pad.findITerm(pin).connect(nets[net_name])
            if port is None:
                continue
            core_side = odb.dbNet.create(block, f"core_{port}")
            inner = "p2c" if PORTS[port] == "INPUT" else "c2p"
            pad.findITerm(inner).connect(core_side)
            if name != open_pad:
                pad.findITerm("pad").connect(nets[port])

            bond = odb.dbInst.create(block, database.findMaster("bondpad_70x70"), f"{name}_bondpad")
            bond.setLocation(x * um, y * um)
            bond.setPlacementStatus("FIRM")
            bond.findITerm("pad").connect(nets[port])

    odb.write_db(database, str(output))
    print(f"{output}: {len(PADS) if with_pads else 0} pads on a {DIE_UM} um die")


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
build(folder / "pads.odb")
build(folder / "no_pads.odb", with_pads=False)
build(folder / "open_pad.odb", open_pad="u_pad_host_clk")
