#!/usr/bin/env python3
import sys
from pathlib import Path


def read_session(path):
    cells = {}
    delays = {}
    library = None
    warnings = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("PAD_CELL") and len(words) == 4:
            cells[words[1]] = (words[2], words[3])
        elif line.startswith("Library: "):
            library = words[1]
        elif line.startswith("PAD_DELAY") and len(words) == 3:
            delays[words[1]] = float(words[2])
        elif line.startswith(("Warning", "Error")):
            warnings.append(line)
    return cells, library, delays, warnings


def main():
    corner, alone_log, stub_log = sys.argv[1:4]
    _, alone_library, alone, _ = read_session(alone_log)
    stub_cells, stub_library, stub, warnings = read_session(stub_log)
    faults = [f"{line} (stub session)" for line in warnings]
    if sorted(alone) != ["max", "min"] or sorted(stub) != ["max", "min"]:
        faults.append(f"no pad delays read ({alone_log}: {alone}, {stub_log}: {stub})")
    if stub_library != alone_library:
        faults.append(f"u_pad timed by {stub_library}, not {alone_library}")
    for instance in ("u_corner", "u_filler_200", "u_filler_10000"):
        if instance not in stub_cells or not stub_cells[instance][1].startswith("ple_io_physical_"):
            faults.append(f"{instance} linked to {stub_cells.get(instance, ('nothing', 'no library'))[1]}")
    for side in ("max", "min"):
        if side in alone and side in stub and stub[side] != alone[side]:
            faults.append(f"{side} delay {stub[side]:.4f} ns against {alone[side]:.4f} ns in {alone_library}")
    if faults:
        for fault in faults:
            print(f"FAIL pad-views-timing: {corner}: {fault}")
        return 1
    print(f"PASS pad-views-timing: {corner}: 16 mA pad into 10 pF {stub['min']:.4f} to {stub['max']:.4f} ns"
          f", from {stub_library} as alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
