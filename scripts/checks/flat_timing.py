#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

import merge_spef

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SESSION = Path(__file__).with_name("flat_timing.tcl")
SLACKS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
# Drivers that need no parasitics, as flat_timing.tcl sorts them.
WIRELESS = [("wireless_unconnected", "unconnected outputs (clock tree dummy loads)"),
            ("wireless_no_load", "nets without a load"),
            ("wireless_bond_pad", "port nets under bond pads")]
HOST = ["host_ready_setup", "host_ready_hold", "host_outputs_setup", "host_outputs_hold"]
# Slacks at the ports of each mode, each against its clock at the pin.
PORTS = {"func": HOST + ["spi_inputs_setup", "spi_inputs_hold", "spi_output_setup", "spi_output_hold"],
         "shift": ["scan_inputs_setup", "scan_inputs_hold", "scan_outputs_setup", "scan_outputs_hold"]}

parser = argparse.ArgumentParser(description="Flat timing of ple_chip with ple_core under u_core, "
                                 "in every mode at the slow and fast corners.")
parser.add_argument("--chip", required=True, help="signoff output folder of ple_chip")
parser.add_argument("--core", required=True, help="signoff output folder of ple_core")
parser.add_argument("--out", required=True, help="folder for logs and path reports")
parser.add_argument("--development", action="store_true",
                    help="views without a tree or extracted parasitics; the verdict is always FAIL")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL flat-timing: {reason}")
    sys.exit(1)


# INPUTS
missing = [str(Path(level) / "layout" / "final.v") for level in (arguments.chip, arguments.core)]
if not arguments.development:
    missing += [str(Path(level) / "parasitics" / f"{corner}.spef")
                for level in (arguments.chip, arguments.core) for corner in CORNERS]
missing = list(dict.fromkeys(path for path in missing if not Path(path).is_file()))
if missing:
    fail(f"missing {', '.join(missing)}")


# PARASITICS
# Each corner's two files become one, so that nets across the core boundary
# are timed whole.
merged = {}
for corner in CORNERS:
    chip_spef = Path(arguments.chip) / "parasitics" / f"{corner}.spef"
    core_spef = Path(arguments.core) / "parasitics" / f"{corner}.spef"
    if not (chip_spef.is_file() and core_spef.is_file()):
        merged[corner] = ""
        continue
    merged[corner] = str(Path(arguments.out) / f"{corner}.spef")
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    try:
        print(f"{corner}: {merge_spef.merge(chip_spef, core_spef, 'u_core', merged[corner])}")
    except (OSError, ValueError) as error:
        fail(f"parasitics of {corner} cannot be joined: {error}")


# SESSIONS
# OpenSTA is given one corner a session, since a generated clock's latency
# mixes corners when several are loaded.
def session(mode, corner):
    reports = Path(arguments.out) / mode / corner
    reports.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORTS=str(reports),
                       FLAT_CHIP=arguments.chip, FLAT_CORE=arguments.core, FLAT_SPEF=merged[corner],
                       FLAT_DEVELOPMENT="1" if arguments.development else "0")
    with open(reports / "sta.log", "w") as log:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    figures = {"missing": [], "spef_warnings": []}
    for line in (reports / "sta.log").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FLAT":
            figures[words[1]] = None if words[2] == "none" else float(words[2])
        elif len(words) == 2 and words[0] == "FLAT_MISSING":
            figures["missing"].append(words[1])
        elif line.startswith("Warning") and ".spef line" in line:
            figures["spef_warnings"].append(line)
    if result.returncode or "done" not in figures:
        figures["error"] = f"sta exited with {result.returncode}, see {reports / 'sta.log'}"
    return mode, corner, figures


with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(lambda pair: session(*pair), [(m, c) for m in MODES for c in CORNERS]))

# TABLE
problems, notes = [], []
print(f"{'mode':6} {'corner':16} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
for mode, corner, figures in results:
    if "error" in figures:
        problems.append(f"{mode}/{corner}: {figures['error']}")
        print(f"{mode:6} {corner:16} {figures['error']}")
        continue
    values = [figures.get(name) for name in SLACKS]
    print(f"{mode:6} {corner:16} " + " ".join(f"{v:10.3f}" if v is not None else f"{'none':>10}" for v in values))
    # Slack means little on a net that lost its parasitics, so those come first.
    if merged[corner]:
        if figures.get("missing_parasitics") is None:
            problems.append(f"{mode}/{corner}: parasitics not checked")
        elif figures["missing"]:
            problems.append(f"{mode}/{corner}: {len(figures['missing'])} drivers without parasitics "
                            f"({', '.join(figures['missing'][:4])}), see {Path(arguments.out) / mode / corner}/parasitics.rpt")
        if figures["spef_warnings"]:
            problems.append(f"{mode}/{corner}: {len(figures['spef_warnings'])} SPEF names not found "
                            f"({figures['spef_warnings'][0]})")
        wireless = [f"{figures.get(name, 0):.0f} {label}" for name, label in WIRELESS]
        notes.append(f"{mode}/{corner}: drivers without a wire: {', '.join(wireless)}")
    for side in ("setup", "hold"):
        worst, total = figures.get(f"{side}_wns"), figures.get(f"{side}_tns")
        if worst is None or total is None:
            problems.append(f"{mode}/{corner}: no {side} path")
        elif worst < 0:
            problems.append(f"{mode}/{corner} {side} {worst:.3f} ns (TNS {total:.3f})")
    for name in ("unclocked", "unconstrained"):
        if figures.get(name):
            problems.append(f"{mode}/{corner}: {figures[name]:.0f} {name} endpoints")
    for name in PORTS[mode]:
        value = figures.get(name)
        print(f"       {name.replace('_', ' ')}: " + ("no path" if value is None else f"{value:.3f} ns"))
        if value is None or value < 0:
            problems.append(f"{mode}/{corner} {name.replace('_', ' ')} " +
                            ("has no path" if value is None else f"{value:.3f} ns"))

for note in notes:
    print(f"note: {note}")

# VERDICT
host = next((f for m, c, f in results if m == "func" and c == CORNERS[0]), {})
setup = min((f["setup_wns"] for m, c, f in results if f.get("setup_wns") is not None), default=None)
hold = min((f["hold_wns"] for m, c, f in results if f.get("hold_wns") is not None), default=None)
summary = (f"setup WNS {setup:.3f} ns, hold WNS {hold:.3f} ns" if setup is not None and hold is not None
           else "slack not measured")
if host.get("host_ready_setup") is not None:
    summary += f", host_ready setup at slow {host['host_ready_setup']:.3f} ns"
if host.get("host_outputs_setup") is not None:
    summary += f", host outputs setup at slow {host['host_outputs_setup']:.3f} ns"
if arguments.development:
    problems.insert(0, "development mode, not sign-off (no built tree, placement-estimated or no parasitics)")
if problems:
    print(f"FAIL flat-timing: {summary}; " + "; ".join(problems[:6]) +
          (f"; and {len(problems) - 6} more" if len(problems) > 6 else ""))
    sys.exit(1)
print(f"PASS flat-timing: {summary}, in {len(MODES)} modes at {len(CORNERS)} corners")
