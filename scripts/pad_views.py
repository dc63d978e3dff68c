#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NOMINAL = ["nom_process", "nom_temperature", "nom_voltage"]
UNITS = ["time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit", "leakage_power_unit"]
SUPPLY_TYPES = {"POWER": "primary_power", "GROUND": "primary_ground"}


class PadViewError(Exception):
    pass


# LEF MACROS
# Each macro's class, size and pins with their use, in the order of the file.
def read_lef(path):
    macros = {}
    macro = pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "class": "", "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = "SIGNAL"
        elif words[0] == "USE" and pin is not None:
            macro["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not macros:
        raise PadViewError(f"no MACRO in {path}")
    return macros


# LIBERTY HEADER AND CELLS
# A flat reading is enough here: the cell names, the library's simple
# attributes before its first cell, and which cells hold pins or arcs.
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, flags=re.M)
    if library is None:
        raise PadViewError(f"{path}: no library group")
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, flags=re.M)]
    header = text[:starts[0][0]] if starts else text
    attributes = dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^;\"]+?)\"?\s*;", header, flags=re.M))
    voltages = re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE]+)\s*\)", header, flags=re.M)
    load_unit = re.search(r"^\s*capacitive_load_unit\s*\(([^)]*)\)", header, flags=re.M)
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if name in cells:
            raise PadViewError(f"{path}: {name} is defined twice")
        cells[name] = {
            "signal_pins": re.findall(r"(?<![\w])(?:pin|bus)\s*\(\s*\"?(\w+)", body),
            "arcs": len(re.findall(r"(?<![\w])timing\s*\(", body)),
            "supply_pins": re.findall(r"(?<![\w])pg_pin\s*\(\s*\"?(\w+)", body),
            "area": re.search(r"^\s*area\s*:\s*([-\d.eE]+)", body, flags=re.M),
        }
        cells[name]["area"] = float(cells[name]["area"].group(1)) if cells[name]["area"] else None
    return {"name": library.group(1), "attributes": attributes, "voltages": voltages,
            "load_unit": load_unit.group(1).strip() if load_unit else None, "cells": cells}


# STUB SELECTION
# Every I/O macro that the corner library lacks must be physical only, with
# supply pins alone, because the stub gives it no timing.
def physical_only(lef, corner):
    chosen = []
    for name, macro in lef.items():
        if name in corner["cells"]:
            continue
        signals = [pin for pin, use in macro["pins"].items() if use not in SUPPLY_TYPES]
        if signals:
            raise PadViewError(f"{name} is missing from {corner['name']} and has signal pins "
                               f"({', '.join(signals)}), so no stub can stand for it")
        if macro["size"] is None:
            raise PadViewError(f"{name} has no SIZE in the LEF")
        chosen.append(macro)
    return chosen


def write_stub(lef, corner, name):
    attributes = corner["attributes"]
    missing = [key for key in NOMINAL + UNITS if key not in attributes]
    if missing or corner["load_unit"] is None:
        raise PadViewError(f"{corner['name']} lacks {', '.join(missing or ['capacitive_load_unit'])}")
    lines = [f"library ({name}) {{",
             "  delay_model : table_lookup;",
             f"  capacitive_load_unit ({corner['load_unit']});"]
    lines += [f"  {key} : \"{attributes[key]}\";" for key in UNITS]
    lines += [f"  voltage_map ({supply}, {value});" for supply, value in corner["voltages"]]
    lines += [f"  {key} : {attributes[key]};" for key in NOMINAL]
    lines += [f"  operating_conditions ({name}) {{",
              f"    process : {attributes['nom_process']};",
              f"    temperature : {attributes['nom_temperature']};",
              f"    voltage : {attributes['nom_voltage']};",
              "  }",
              f"  default_operating_conditions : {name};"]
    supplies = {supply for supply, _ in corner["voltages"]}
    for macro in physical_only(lef, corner):
        width, height = macro["size"]
        lines += ["",
                  f"  cell ({macro['name']}) {{",
                  f"    area : {width * height:g};",
                  "    is_filler_cell : true;",
                  "    dont_touch : true;",
                  "    dont_use : true;"]
        for pin, use in macro["pins"].items():
            if pin not in supplies:
                raise PadViewError(f"{macro['name']}/{pin} has no voltage in {corner['name']}")
            lines += [f"    pg_pin ({pin}) {{",
                      f"      pg_type : {SUPPLY_TYPES[use]};",
                      f"      voltage_name : \"{pin}\";",
                      "    }"]
        lines.append("  }")
    lines.append("}")
    return "\n".join(lines) + "\n"


# STUB CHECK
# The stub must leave every pad to the corner library and match its corner.
def check_stub(stub, corner, lef):
    faults = []
    redefined = sorted(set(stub["cells"]) & set(corner["cells"]))
    if redefined:
        faults.append(f"redefines {', '.join(redefined)} of {corner['name']}")
    for key in NOMINAL:
        ours, theirs = stub["attributes"].get(key), corner["attributes"].get(key)
        if ours is None or theirs is None or float(ours) != float(theirs):
            faults.append(f"{key} {ours} against {theirs} in {corner['name']}")
    if dict(stub["voltages"]) != dict(corner["voltages"]):
        faults.append(f"voltage_map {dict(stub['voltages'])} against {dict(corner['voltages'])}")
    for name, cell in sorted(stub["cells"].items()):
        if name not in lef:
            faults.append(f"{name} is not in the I/O LEF")
            continue
        if cell["signal_pins"] or cell["arcs"]:
            faults.append(f"{name} has pins or arcs ({', '.join(cell['signal_pins']) or cell['arcs']})")
        width, height = lef[name]["size"]
        if cell["area"] is None or abs(cell["area"] - width * height) > 1e-6:
            faults.append(f"{name} area {cell['area']} against {width * height:g} um2 in the LEF")
        if sorted(cell["supply_pins"]) != sorted(lef[name]["pins"]):
            faults.append(f"{name} supply pins {sorted(cell['supply_pins'])} against {sorted(lef[name]['pins'])}")
    uncovered = sorted(set(lef) - set(stub["cells"]) - set(corner["cells"]))
    if uncovered:
        faults.append(f"no Liberty for {', '.join(uncovered)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Liberty stubs for the I/O cells that a corner's library lacks.")
    parser.add_argument("--lef", required=True, help="the kit's I/O LEF")
    parser.add_argument("--corner-lib", required=True, help="the corner's I/O Liberty")
    parser.add_argument("--stub", required=True, help="stub Liberty to write, or to check with --check")
    parser.add_argument("--name", help="library name of the stub (default: the file's stem)")
    parser.add_argument("--check", action="store_true", help="check an existing stub only")
    arguments = parser.parse_args()

    stub_path = Path(arguments.stub)
    try:
        lef = read_lef(arguments.lef)
        corner = read_liberty(arguments.corner_lib)
        if not arguments.check:
            stub_path.parent.mkdir(parents=True, exist_ok=True)
            stub_path.write_text(write_stub(lef, corner, arguments.name or stub_path.stem))
        stub = read_liberty(stub_path)
        faults = check_stub(stub, corner, lef)
    except (OSError, ValueError, PadViewError) as error:
        print(f"FAIL pad-views: {stub_path.name}: {error}")
        return 1
    if faults:
        for fault in faults:
            print(f"FAIL pad-views: {stub_path.name}: {fault}")
        return 1
    print(f"PASS pad-views: {stub_path.name}: {', '.join(sorted(stub['cells']))} beside {corner['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
