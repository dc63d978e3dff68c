#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
from pathlib import Path

import merge_spef

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SESSION = Path(__file__).with_name("clock_structure.tcl")

# PLANNED OFFSETS
# The SRAM clock pins run about 1 ns ahead of the registers around them, to
# pay the macro input hold of 0.85 to 1.03 ns at the slow corner. "About 1 ns"
# is taken as 0.75 to 1.25 ns at the slow corner, where those figures are
# given. The fast corner is reported only.
OFFSET_NS = (0.75, 1.25)
JUDGED_CORNER = "slow_1p08V_125C"

# The clk_host registers must trail the forwarded clock where it leaves the
# core at host_clk (finding R8). The lag must exceed the 0.41 ns of setup that
# host_ready lacks at the slow corner. With the planned lag of 1 ns, host_ready
# keeps about 1 ns of hold at the fast corner, so the lag must stay below 2 ns.
# The lag is largest at the slow corner, so both ends are judged there.
HOST_LAG_NS = (0.41, 2.0)

parser = argparse.ArgumentParser(
    description="Insertion delay and skew of each clock, the late clk_host branch and the early SRAM clock pins, "
                "on ple_core and on the flat chip, at the slow and fast corners.")
parser.add_argument("--core", required=True, help="signoff output folder of ple_core")
parser.add_argument("--chip", help="signoff output folder of ple_chip; the chip is measured flat as well")
parser.add_argument("--out", required=True, help="folder for logs")
parser.add_argument("--development", action="store_true",
                    help="views without extracted parasitics; the verdict is always FAIL")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL check-clock-structure: {reason}")
    sys.exit(1)


# INPUTS
levels = ["core"] + (["chip"] if arguments.chip else [])
if not arguments.development and not arguments.chip:
    fail("the chip's views are needed as well")
folders = {"core": [arguments.core], "chip": [arguments.chip, arguments.core]}
missing = [f"{folder}/layout/final.v" for level in levels for folder in folders[level]]
if not arguments.development:
    missing += [f"{folder}/parasitics/{corner}.spef" for folder in (arguments.core, arguments.chip) for corner in CORNERS]
    missing.append(f"{arguments.core}/report.json")
missing = sorted({path for path in missing if not Path(path).is_file()})
if missing:
    fail(f"missing {', '.join(missing)}")

# PARASITICS
Path(arguments.out).mkdir(parents=True, exist_ok=True)
spef = {}
for corner in CORNERS:
    core_spef = Path(arguments.core) / "parasitics" / f"{corner}.spef"
    spef["core", corner] = str(core_spef) if core_spef.is_file() else ""
    if arguments.chip:
        chip_spef = Path(arguments.chip) / "parasitics" / f"{corner}.spef"
        spef["chip", corner] = ""
        if chip_spef.is_file() and core_spef.is_file():
            spef["chip", corner] = str(Path(arguments.out) / f"{corner}.spef")
            try:
                merge_spef.merge(chip_spef, core_spef, "u_core", spef["chip", corner])
            except (OSError, ValueError) as error:
                fail(f"parasitics of {corner} cannot be joined: {error}")


# SESSIONS
def session(level, corner):
    log = Path(arguments.out) / f"{level}_{corner}.log"
    environment = dict(os.environ, CLOCK_LEVEL=level, CLOCK_CORNER=corner, CLOCK_CORE=arguments.core,
                       CLOCK_CHIP=arguments.chip or "", CLOCK_SPEF=spef[level, corner],
                       CLOCK_DEVELOPMENT="1" if arguments.development else "0")
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(SESSION)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    found = {"clocks": {}, "host": None, "forwarded": None, "pad": None, "srams": [], "error": None}
    done = False
    for line in log.read_text().splitlines():
        words = line.split()
        if words[:1] == ["CLOCK"] and len(words) == 6:
            found["clocks"][words[1]] = tuple([int(words[2])] + [float(word) for word in words[3:]])
        elif words[:1] == ["HOST"]:
            found["host"] = tuple(float(word) for word in words[2:])
        elif words[:1] == ["FORWARDED"]:
            found["forwarded"] = (words[1], float(words[2]))
        elif words[:1] == ["PAD"]:
            found["pad"] = float(words[2])
        elif words[:1] == ["SRAM"]:
            found["srams"].append((words[1], words[2], None if words[4] == "none" else float(words[4])))
        elif words == ["CLOCK_DONE"]:
            done = True
    if result.returncode or not done:
        found["error"] = f"sta exited with {result.returncode}, see {log}"
    return level, corner, found


with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    results = list(pool.map(lambda pair: session(*pair), [(l, c) for l in levels for c in CORNERS]))

# REPORT
problems, figures = [], []
for level, corner, found in results:
    where = f"{level}/{corner}"
    if found["error"]:
        problems.append(f"{where}: {found['error']}")
        continue
    print(f"{where}")
    print(f"  {'clock':14} {'sinks':>6} {'insertion min':>14} {'mean':>8} {'max':>8} {'skew':>8}")
    for name, (count, low, mean, high) in sorted(found["clocks"].items()):
        print(f"  {name:14} {count:6d} {low:14.3f} {mean:8.3f} {high:8.3f} {high - low:8.3f}")
    judged = corner == JUDGED_CORNER
    if found["host"] is None:
        problems.append(f"{where}: no clk_host register or no forwarded clock at host_clk")
    else:
        low, mean, high = found["host"]
        point, forwarded = found["forwarded"]
        print(f"  forwarded clock at {point}: {forwarded:.3f} ns" +
              (f", at the host_clk pad output {found['pad']:.3f} ns" if found["pad"] is not None else ""))
        print(f"  clk_host registers after it: {low:.3f} to {high:.3f} ns, mean {mean:.3f} ns")
        if judged:
            figures.append(f"{level} clk_host {low:.3f} to {high:.3f} ns after host_clk")
            if not HOST_LAG_NS[0] <= low <= high <= HOST_LAG_NS[1]:
                problems.append(f"{where} clk_host branch {low:.3f} to {high:.3f} ns late")
    leads = [lead for _, _, lead in found["srams"] if lead is not None]
    if not found["srams"]:
        problems.append(f"{where}: no SRAM clock pin")
    outside = []
    for pin, clock, lead in found["srams"]:
        print(f"  {pin} ({clock}): " + ("no register around it" if lead is None else f"{lead:.3f} ns ahead"))
        if lead is None or not OFFSET_NS[0] <= lead <= OFFSET_NS[1]:
            outside.append(pin)
    if judged and outside:
        problems.append(f"{where} {len(outside)} of {len(found['srams'])} SRAM clock pins outside the offsets")
    if judged and leads:
        figures.append(f"{level} SRAM pins {min(leads):.3f} to {max(leads):.3f} ns ahead")

# PORT REGISTERS
# Signoff's check clocks judges them; its figures are shown as read.
report = Path(arguments.core) / "report.json"
if report.is_file():
    try:
        clocks = json.loads(report.read_text()).get("checks", {}).get("clocks")
    except ValueError as error:
        clocks = None
        problems.append(f"cannot read {report} ({error})")
    items = [item for item in (clocks or {}).get("items", []) if item.get("name", "").startswith("port_skew/")]
    if not items:
        problems.append(f"{report} has no port skew of the check clocks")
    else:
        passed = sum(item.get("status") == "pass" for item in items)
        worst = (clocks.get("figures", {}).get("port_skew_ns", {}) or {}).get("value")
        line = f"signoff's port skew {passed} of {len(items)} pass" + (f", worst {worst:.3f} ns" if worst is not None else "")
        print(line)
        figures.append(line)
elif not arguments.development:
    problems.append(f"missing {report}")

# VERDICT
limits = (f"clk_host {HOST_LAG_NS[0]:g} to {HOST_LAG_NS[1]:g} ns, SRAM pins {OFFSET_NS[0]:g} to {OFFSET_NS[1]:g} ns "
          f"at {JUDGED_CORNER}")
if arguments.development:
    problems.insert(0, "development mode, not sign-off (no extracted parasitics)")
summary = "; ".join(figures) + f" ({limits})"
if problems:
    print(f"FAIL check-clock-structure: {summary}; " + "; ".join(problems[:6]) +
          (f"; and {len(problems) - 6} more" if len(problems) > 6 else ""))
    sys.exit(1)
print(f"PASS check-clock-structure: {summary}")
