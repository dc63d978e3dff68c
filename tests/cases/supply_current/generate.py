"""Copies the VDD and VSS solutions of signoff's IR check of ple_chip and sets
the heaviest TopVia2 resistor of VDD to 1.5 A, which puts its via array over
the 1000 mA of 100 cuts. Usage: generate.py IR_FOLDER OUT_FOLDER"""
import csv
import shutil
import sys
from pathlib import Path

RAISED_AMPERES = 1.5

source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
target.mkdir(parents=True)
shutil.copy(source / "VSS.current.csv", target)

with open(source / "VDD.current.csv", newline="") as stream:
    rows = list(csv.reader(stream))
vias = [index for index, row in enumerate(rows[1:], 1) if {row[0], row[3]} == {"TopMetal1", "TopMetal2"}]
if not vias:
    sys.exit(f"{source}/VDD.current.csv has no TopVia2 resistor")
heaviest = max(vias, key=lambda index: float(rows[index][6]))
rows[heaviest][6] = f"{RAISED_AMPERES:.3e}"
with open(target / "VDD.current.csv", "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
print(f"{target}/VDD.current.csv: {' '.join(rows[heaviest][:6])} carries {RAISED_AMPERES:g} A")
