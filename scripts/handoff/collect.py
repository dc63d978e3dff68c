import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

SUFFIXES = {"closed": "", "eco": "_eco"}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
VIEWS_SCRIPT = Path(__file__).with_name("views.tcl")

parser = argparse.ArgumentParser(description="Hand-off views of the closed and the ECO design, with a manifest.")
parser.add_argument("--designs", default="closed eco", help="designs to collect, of: closed eco")
parser.add_argument("--build", default="build", help="folder that holds ple_core, ple_chip and their _eco builds")
parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folder")
parser.add_argument("--constraints", default="constraints", help="committed constraints")
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--rcx-rules", required=True, help="the flow's extraction rules")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL handoff: {reason}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_views(level, database, netlist, spefs, log):
    environment = dict(os.environ, HANDOFF_ODB=str(database), HANDOFF_NETLIST=str(netlist),
                       HANDOFF_SPEF=" ".join(str(spef) for spef in spefs), HANDOFF_RCX_RULES=arguments.rcx_rules)
    command = [arguments.openroad, "-threads", str(arguments.threads), "-no_init", "-exit", str(VIEWS_SCRIPT)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file() or any(not spef.is_file() for spef in spefs):
        tail = Path(log).read_text().splitlines()[-5:]
        fail(f"{level}: openroad exit {result.returncode} writing its netlist or parasitics, see {log}: "
             + " | ".join(tail))


designs = arguments.designs.split()
unknown = [design for design in designs if design not in SUFFIXES]
if unknown:
    fail(f"unknown design {', '.join(unknown)} (known: {', '.join(SUFFIXES)})")
if "closed" not in designs:
    print("NOTE handoff: the closed design is not in the list and is not collected")

build, signoff, out = Path(arguments.build), Path(arguments.signoff), Path(arguments.out)
for design in designs:
    suffix = SUFFIXES[design]
    core, chip = build / f"ple_core{suffix}", build / f"ple_chip{suffix}"
    absent = [str(folder) for folder in (core, chip) if not folder.is_dir()]
    if absent:
        if design == "closed":
            fail(f"closed: no build in {', '.join(absent)}")
        print(f"NOTE handoff: {design} skipped, no build in {', '.join(absent)}")
        continue

    # SOURCES
    views = core / "views"
    copies = {
        "gds/ple_chip.gds": chip / "results" / "6_final.gds",
        "gds/ple_core.gds": views / "ple_core.gds",
        "lef/ple_core.lef": views / "ple_core.lef",
    }
    for corner in CORNERS:
        copies[f"lib/ple_core_{corner}.lib"] = views / f"ple_core_{corner}.lib"
    for level in ("ple_core", "ple_chip"):
        for mode in MODES:
            copies[f"constraints/{level}_{mode}.sdc"] = Path(arguments.constraints) / f"{level}_{mode}.sdc"
    # The core's mode constraints source this file by its path from the project root.
    copies["constraints/ple_core_common.tcl"] = Path(arguments.constraints) / "ple_core_common.tcl"

    extracted = []
    for corner, name in CORNERS.items():
        signed = signoff / f"ple_core{suffix}" / "parasitics" / f"{name}.spef"
        if signed.is_file():
            copies[f"spef/ple_core_{corner}.spef"] = signed
        else:
            extracted.append(corner)
    databases = {level: folder / "results" / "6_final.odb" for level, folder in (("ple_core", core), ("ple_chip", chip))}

    missing = [str(path) for path in list(copies.values()) + list(databases.values()) if not path.is_file()]
    if missing:
        fail(f"{design}: missing {', '.join(missing)}")

    # COPIES
    target = out / design
    logs = out / "logs"
    shutil.rmtree(target, ignore_errors=True)
    logs.mkdir(parents=True, exist_ok=True)
    sources = {}
    for name, source in copies.items():
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target / name)
        sources[name] = str(source)

    # NETLISTS AND EXTRACTION
    (target / "netlist").mkdir(parents=True, exist_ok=True)
    (target / "spef").mkdir(parents=True, exist_ok=True)
    for level, database in databases.items():
        netlist = target / "netlist" / f"{level}.v"
        spefs = [target / "spef" / f"ple_core_{corner}.spef" for corner in extracted] if level == "ple_core" else []
        run_views(level, database, netlist, spefs, logs / f"{design}-{level}.log")
        sources[f"netlist/{level}.v"] = f"{database}, without physical-only cells or supply pins"
        for corner in extracted if level == "ple_core" else []:
            sources[f"spef/ple_core_{corner}.spef"] = f"{database}, extracted with the flow's rules (nominal)"
    if extracted:
        print(f"NOTE handoff: {design}: no sign-off parasitics for {', '.join(extracted)} in "
              f"{signoff / f'ple_core{suffix}' / 'parasitics'}, extracted with the flow's rules instead "
              f"(one nominal model for every corner)")

    # MANIFEST
    rows = [("file", "bytes", "sha256", "source")]
    for name in sorted(sources):
        path = target / name
        rows.append((name, str(path.stat().st_size), sha256(path), sources[name]))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    text = "".join("  ".join(value.ljust(width) for value, width in zip(row, widths + [0])).rstrip() + "\n"
                   for row in rows)
    (target / "MANIFEST.txt").write_text(text)
    print(f"handoff: {design}: {len(sources)} files in {target}, listed in {target / 'MANIFEST.txt'}")
