import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["RC_ODB"])
block = design.getBlock()

rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = {}
    vias = {}
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getBottomLayer().getName()
                vias[name] = vias.get(name, 0) + 1
            else:
                width = min(shape.getDX(), shape.getDY())
                length = max(shape.getDX(), shape.getDY()) - width
                name = shape.getTechLayer().getName()
                lengths[name] = lengths.get(name, 0) + length / block.getDbUnitsPerMicron()
    fields = [f"{layer}={value:.3f}" for layer, value in sorted(lengths.items())]
    fields += [f"via:{layer}={count}" for layer, count in sorted(vias.items())]
    rows.append(net.getName() + " " + " ".join(fields))

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(rows) + "\n")
