"""Copies ple_core's netlist and parasitics and renames the net behind the
host_ready capture flop in every SPEF, as in parasitics extracted before the
net was renamed. The flat run must name that flop's output as a driver
without parasitics. Usage: rename_net.py CORE_VIEWS OUT_VIEWS"""
import re
import shutil
import sys
from pathlib import Path

NET = "u_host/ready_q"
NEW_NAME = "u_host/ready_q_0"

source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
(target / "layout").mkdir(parents=True)
(target / "parasitics").mkdir()
shutil.copy(source / "layout" / "final.v", target / "layout" / "final.v")

spefs = sorted((source / "parasitics").glob("*.spef"))
if not spefs:
    sys.exit(f"{source}: no parasitics")
for spef in spefs:
    text, count = re.subn(rf"(?m)^(\*\d+ ){re.escape(NET)}$", rf"\g<1>{NEW_NAME}", spef.read_text())
    if count != 1:
        sys.exit(f"{spef}: {NET} is named {count} times in the name map, expected once")
    (target / "parasitics" / spef.name).write_text(text)
    print(f"{target / 'parasitics' / spef.name}: {NET} renamed {NEW_NAME}")
