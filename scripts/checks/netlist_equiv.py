#!/usr/bin/env python3
"""Combinational equivalence of two flat gate-level netlists of ple_core.

Own check. Every register, latch, clock gate and SRAM instance of both
netlists is cut: each of its output bits becomes a primary input and each of
its input bits a primary output, named after the instance and pin. The two
cut netlists must then have the same ports (the same sequential cells and
macros under the same names) and every primary output (the next state, clock,
reset, scan and enable input of each cut cell, every SRAM input and every
output port) must be the same function of the primary inputs. Yosys reads the
standard cells' functions from the Liberty file and builds the miter; ABC
proves it. Equal next-state functions over the same registers make the two
netlists equal as machines.

Exit status 0 and a last line 'NETLIST EQUIV PASS' only when ABC reports the
miter proved; anything else (an unparsed statement, a missing tool, ports that
differ, an undecided or failed proof) ends in 'NETLIST EQUIV FAIL'.

--mutate NAME swaps the master of one combinational instance of the second
netlist (the first sg13g2_nand2_1 becomes a sg13g2_nor2_1 for NAME=nand-nor), for the check's own
negative test.
"""
import argparse
import os
import re
import subprocess
import sys


def fail(message):
    print(f"NETLIST EQUIV FAIL: {message}")
    sys.exit(1)


def liberty_cells(path):
    """Cell name -> (sequential, {pin: direction}) from a Liberty file."""
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                name = match.group(1)
                cells[name] = [False, {}]
                cell_depth = depth
            elif name is not None:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and depth == cell_depth + 1:
                    pin = match.group(2)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and pin is not None and pin not in cells[name][1]:
                    cells[name][1][pin] = match.group(1)
                if re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                    cells[name][0] = True
            depth += line.count("{") - line.count("}")
            if name is not None and depth <= cell_depth:
                name = None
                pin = None
    return cells


def tokens_of(value):
    """Bits of a connection value, most significant first."""
    value = value.strip()
    if not value:
        return []
    if value.startswith("{"):
        if not value.endswith("}"):
            fail(f"unparsed concatenation {value[:80]}")
        items = split_items(value[1:-1])
        bits = []
        for item in items:
            bits.extend(tokens_of(item))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", value)
    if match:
        width = int(match.group(1))
        digits = match.group(3).replace("_", "")
        if match.group(2) == "h":
            digits = "".join(f"{int(d, 16):04b}" for d in digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{d}" for d in digits]
    if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", value):
        return [value]
    fail(f"unparsed connection {value[:80]}")


def split_items(text):
    items = []
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        if char == ",":
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current.strip())
    return items


def parse_connections(text):
    """'.A(x), .B({y, z})' -> [(pin, value)]; escaped names end at white space."""
    connections = []
    index = 0
    while True:
        start = text.find(".", index)
        if start < 0:
            break
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            fail(f"unparsed pin list near {text[start:start + 60]}")
        pin = match.group(1)
        index = start + match.end()
        value = ""
        while True:
            if index >= len(text):
                fail(f"unterminated connection of pin {pin}")
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                value += text[index:end] + " "
                index = end
                continue
            if char == ")":
                index += 1
                break
            value += char
            index += 1
        connections.append((pin, value.strip()))
    return connections


def statements(text):
    """Split a netlist into statements at ';' outside escaped names."""
    parts = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    rest = "".join(current).strip()
    if rest:
        parts.append(rest)
    return parts


def port_name(kind, instance, pin, bit, used):
    name = re.sub(r"[^A-Za-z0-9_]", "_", f"{kind}_{instance.lstrip(chr(92)).strip()}_{pin}_{bit}")
    key = (instance.strip(), pin, bit, kind)
    if name in used and used[name] != key:
        fail(f"two cut points map to the port name {name}")
    used[name] = key
    return name


def cut(netlist, cells, out_path, physical, mutate=None):
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    parts = statements(text)
    header = None
    body = []
    ports = []
    new_ports = []
    used = {}
    counts = {"cut": 0, "kept": 0, "physical": 0}
    mutated = False
    for part in parts:
        if not part:
            continue
        if part.startswith("module"):
            match = re.match(r"module\s+(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not match:
                fail(f"unparsed module header in {netlist}")
            header = match.group(1)
            ports = [p.strip() for p in split_items(match.group(2))]
            continue
        if part.startswith("endmodule"):
            leftover = part[len("endmodule"):].strip()
            if leftover:
                fail(f"more than one module in {netlist}")
            continue
        if re.match(r"(input|output|inout|wire|assign|supply0|supply1)\b", part):
            body.append(part + " ;")
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", part, re.S)
        if not match:
            fail(f"unparsed statement in {netlist}: {part[:80]}")
        master, instance, pin_text = match.groups()
        if physical and re.fullmatch(physical, master):
            counts["physical"] += 1
            continue
        if master not in cells:
            fail(f"cell {master} of {instance} is in no Liberty file read")
        sequential, directions = cells[master]
        if not sequential:
            if mutate == "nand-nor" and not mutated and master == "sg13g2_nand2_1":
                master = "sg13g2_nor2_1"
                mutated = True
                print(f"mutated {instance.strip()}: sg13g2_nand2_1 -> sg13g2_nor2_1")
            body.append(f"{master} {instance} ({pin_text}) ;")
            counts["kept"] += 1
            continue
        counts["cut"] += 1
        for pin, value in parse_connections(pin_text):
            if pin not in directions:
                fail(f"pin {pin} of {master} has no direction")
            bits = tokens_of(value)
            for position, bit in enumerate(bits):
                index = len(bits) - 1 - position
                if directions[pin] == "output":
                    if bit.startswith("1'b"):
                        continue
                    name = port_name("q", instance, pin, index, used)
                    new_ports.append(("input", name))
                    body.append(f"assign {bit} = {name};")
                elif directions[pin] == "input":
                    name = port_name("d", instance, pin, index, used)
                    new_ports.append(("output", name))
                    body.append(f"assign {name} = {bit} ;")
                else:
                    fail(f"pin {pin} of {master} is {directions[pin]}")
    if header is None:
        fail(f"no module in {netlist}")
    if mutate and not mutated:
        fail("nothing to mutate")
    with open(out_path, "w") as handle:
        handle.write(f"module {header} ({', '.join(ports + [n for _, n in new_ports])});\n")
        for direction, name in new_ports:
            handle.write(f"{direction} {name};\n")
        handle.write("\n".join(body))
        handle.write("\nendmodule\n")
    print(f"{netlist}: {counts['cut']} sequential cells and macros cut into {len(new_ports)} ports, "
          f"{counts['kept']} combinational cells kept, {counts['physical']} physical-only cells left out")
    return header


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--lib", required=True, help="standard-cell Liberty with functions")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutate", choices=["nand-nor"])
    parser.add_argument("--physical", default=r"sg13g2_(fill|decap|antennanp)\w*",
                        help="masters without function that are left out (fill, decap, antenna diodes)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cells = {}
    for path in [args.lib] + args.macro_lib:
        if not os.path.exists(path):
            fail(f"no Liberty file {path}")
        for name, value in liberty_cells(path).items():
            cells[name] = value
    for path in args.macro_lib:
        for name in liberty_cells(path):
            cells[name][0] = True
    gold = cut(args.gold, cells, os.path.join(args.out, "gold_cut.v"), args.physical)
    gate = cut(args.gate, cells, os.path.join(args.out, "gate_cut.v"), args.physical, args.mutate)
    if gold != gate:
        fail(f"the netlists' modules are {gold} and {gate}")

    script = os.path.join(args.out, "miter.ys")
    aig = os.path.join(args.out, "miter.aig")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {args.lib}\n")
        # hierarchy -check stops on a pin that a cell lacks; check -assert on
        # a net that is read but not driven, which the miter would take as
        # a free value.
        for side, top in (("gold", gold), ("gate", gate)):
            handle.write(f"read_verilog {os.path.join(args.out, side + '_cut.v')}\n")
            handle.write(f"rename {top} {side}\n")
        handle.write("hierarchy -check\nflatten gold gate\nopt_clean\ncheck -assert gold gate\n")
        handle.write("miter -equiv -flatten gold gate miter\n")
        handle.write("hierarchy -top miter\nflatten\nopt_clean -purge\ntechmap\nopt -fast\naigmap\n")
        handle.write("select -assert-none t:$dff t:$_DFF_* t:$_DLATCH_* t:$dlatch t:$adff t:$_SDFF*\n")
        handle.write(f"write_aiger -zinit {aig}\n")
    log = os.path.join(args.out, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(aig):
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        fail(f"yosys could not build the miter ({log}): {' | '.join(tail)}")

    abc_log = os.path.join(args.out, "abc.log")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; strash; print_stats; iprove -v"],
                            capture_output=True, text=True, timeout=3600)
    with open(abc_log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    output = result.stdout + result.stderr
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", output, re.M)
    print("\n".join(line for line in output.splitlines() if "i/o" in line or re.match(r"(UN)?SATISFIABLE|UNDECIDED", line)))
    if result.returncode != 0:
        fail(f"ABC ended with status {result.returncode} ({abc_log})")
    # iprove proves the miter's one output constant 0: UNSATISFIABLE.
    if verdicts == ["UNSATISFIABLE"]:
        print("NETLIST EQUIV PASS: every output of the cut netlists is proved equal")
        return
    fail(f"the miter was not proved ({abc_log})")


if __name__ == "__main__":
    main()
