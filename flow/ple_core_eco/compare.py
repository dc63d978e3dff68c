import json
import os
import random
import re
import subprocess
import sys
import tempfile
import threading
from collections import defaultdict

# Patterns come in blocks of 512, each block with its own chance of a 1, so
# that comparators and wide ANDs see their rare cases.
BLOCK = 512
BIASES = [(1, 0), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)]
# Two more blocks give each bus a small number (below 64, then below 16) in
# every pattern, so that address decodes of low addresses are met.
BUS_LIMITS = [64, 16]
WIDTH = BLOCK * (len(BIASES) + len(BUS_LIMITS))
MASK = (1 << WIDTH) - 1
CLOCK_PINS = ("CLK", "GATE_N", "GATE")
SCAN_PINS = ("SCD", "SCE")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# LIBERTY FUNCTIONS
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = re.compile(r"\n\s*cell\s*\(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            kind = "comb"
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\n\s*(ff|ff_bank|latch)\s*\(", body):
                kind = "register"
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_end = body.find("\n    }", pin.end())
                pin_body = body[pin.end():pin_end if pin_end > 0 else len(body)]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            area = re.search(r"\n\s*area\s*:\s*([\d.]+)", body)
            cells[name] = {"kind": kind, "functions": functions, "area": float(area.group(1)) if area else 0.0}
    return cells


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression), function, "eval")


# FLAT NETLIST
class Netlist:
    def __init__(self, path, library, present=None, holds=None):
        self.present = present
        self.holds = holds or {}
        self.constants = {}
        module = json.load(open(path))["modules"]["ple_core"]
        self.library = library
        self.cells = {name: cell for name, cell in module["cells"].items() if not cell["type"].startswith("$")}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin, "input")
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin_name)
                    else:
                        self.loads[bit].append((name, pin_name))
        self.ports = {}
        self.outputs = {}
        for port, data in module["ports"].items():
            for index, bit in enumerate(data["bits"]):
                port_name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
                if data["direction"] == "input":
                    self.ports[bit] = port_name
                else:
                    self.outputs[port_name] = bit
        self.names = defaultdict(list)
        for net, data in module["netnames"].items():
            bits = data["bits"]
            offset = data.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                net_name = net if len(bits) == 1 else f"{net}[{index + offset}]"
                self.names[bit].append(net_name)
        self.macros = {name for name in self.cells if self.kind(name) == "macro"}
        self.live = self.live_cells()
        self.set_aliases({})

    # Cells that reach an output port or a macro, as the floorplan keeps them.
    def live_cells(self):
        live = set()
        work = [bit for bit in self.outputs.values() if isinstance(bit, int)]
        for name in self.macros:
            live.add(name)
            cell = self.cells[name]
            work.extend(bit for pin, bits in cell["connections"].items()
                        if cell["port_directions"].get(pin) == "input" for bit in bits if isinstance(bit, int))
        while work:
            bit = work.pop()
            if bit not in self.driver:
                continue
            name = self.driver[bit][0]
            if name in live:
                continue
            live.add(name)
            cell = self.cells[name]
            work.extend(bits[0] for pin, bits in cell["connections"].items()
                        if cell["port_directions"].get(pin) == "input" and isinstance(bits[0], int))
        return live

    # Synthesis names a set of equal registers after any one of them, so a
    # register can carry another name in each netlist.
    def set_aliases(self, aliases):
        self.aliases = aliases
        self.registers = {}
        for name in sorted(self.cells, key=lambda name: SUFFIX.sub("", name) in aliases):
            if self.kind(name) == "register" and self.in_database(name):
                self.registers.setdefault(self.register_key(name), name)
        self.gate_sinks = {}
        for name, cell in self.cells.items():
            if self.kind(name) == "gate" and self.in_database(name):
                self.gate_sinks[name] = {self.register_key(sink) for sink in self.clock_sinks(cell["connections"].get("GCLK", [None])[0])
                                         if self.kind(sink) == "register"}
        self.set_gate_keys({name: "gate:" + min(sinks | {name}) for name, sinks in self.gate_sinks.items()})

    def set_gate_keys(self, keys):
        self.gate_keys = keys
        self.gates = {key: name for name, key in keys.items()}

    # The floorplan removes dead logic, so the closed netlist holds registers
    # that the database lacks. Those count as absent.
    def in_database(self, name):
        if name not in self.live:
            return False
        return self.present is None or any(candidate in self.present for candidate in database_names([name]))

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type not in self.library:
            return "macro"
        # Buffers and delay cells pass their input on unchanged.
        if self.library[cell_type]["functions"] == {"X": "A"}:
            return "buffer"
        return self.library[cell_type]["kind"]

    # Flops clock on CLK, and the lockup latches open on GATE_N.
    def clock_bit(self, name):
        connections = self.cells[name]["connections"]
        return connections[next(pin for pin in CLOCK_PINS if pin in connections)][0]

    def register_key(self, name):
        key = SUFFIX.sub("", name)
        return self.aliases.get(key, key)

    def clock_sinks(self, bit):
        sinks = []
        for name, pin in self.loads[bit]:
            if self.kind(name) == "buffer":
                # Dummy loads of the clock tree are buffers without a load.
                output = self.cells[name]["connections"].get("X")
                if output:
                    sinks.extend(self.clock_sinks(output[0]))
            else:
                sinks.append(name)
        return sinks

    def through_buffers(self, bit):
        while bit in self.driver and self.kind(self.driver[bit][0]) == "buffer":
            bit = self.cells[self.driver[bit][0]]["connections"]["A"][0]
        return bit

    def clock_source(self, bit):
        bit = self.through_buffers(bit)
        if bit in self.ports:
            return ["port", self.ports[bit]]
        if bit in self.driver:
            name, pin = self.driver[bit]
            if self.kind(name) == "gate":
                return ["gate", self.gate_keys.get(name, "gate:absent:" + name)]
            return ["root", name]
        return ["none"]

    # Leaves: register and gate outputs, macro outputs, input ports and constants.
    def leaf(self, bit):
        if not isinstance(bit, int):
            return ["const", 1 if bit == "1" else 0]
        if bit in self.ports:
            if self.ports[bit] in self.holds:
                return ["const", self.holds[self.ports[bit]]]
            return ["port", self.ports[bit]]
        if bit not in self.driver:
            return ["undriven", self.names[bit][0] if self.names[bit] else str(bit)]
        name, pin = self.driver[bit]
        kind = self.kind(name)
        if kind == "register":
            if self.register_key(name) in self.constants:
                return ["const", self.constants[self.register_key(name)]]
            return ["q", self.register_key(name), pin]
        if kind == "gate":
            return ["gclk", self.gate_keys.get(name, "gate:absent:" + name)]
        if kind == "macro":
            return ["macro", name, pin]
        if self.library[self.cells[name]["type"]]["functions"].get(pin) in ("0", "1"):
            return ["const", int(self.library[self.cells[name]["type"]]["functions"][pin])]
        return None

    def endpoints(self):
        points = {}
        for key, name in self.registers.items():
            for pin, bits in self.cells[name]["connections"].items():
                if self.cells[name]["port_directions"].get(pin) == "input" and pin not in CLOCK_PINS:
                    points[("register", key, pin)] = bits[0]
        for key, name in self.gates.items():
            for pin in ("GATE", "SCE"):
                points[("gate", key, pin)] = self.cells[name]["connections"][pin][0]
        for name in self.macros:
            cell = self.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    points[("macro", name, pin if len(bits) == 1 else f"{pin}[{index}]")] = bit
        for port, bit in self.outputs.items():
            points[("output", port)] = bit
        return points


# RANDOM PATTERNS
# Every leaf takes the same random word in both netlists, and a net's word is
# its function over those words. Different words show a change, and equal
# words only nominate a pair for the proof below.
BUS_VALUES = {}


def bus_bits(name, limit):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if not match:
        return None
    base, index = match.group(1), int(match.group(2))
    if (base, limit) not in BUS_VALUES:
        generator = random.Random(f"{base} {limit}")
        BUS_VALUES[(base, limit)] = [generator.randrange(limit) for pattern in range(BLOCK)]
    word = 0
    for pattern, number in enumerate(BUS_VALUES[(base, limit)]):
        word |= ((number >> index) & 1) << pattern
    return word


def leaf_value(leaf):
    if leaf[0] == "const":
        return MASK if leaf[1] else 0
    generator = random.Random(json.dumps(leaf))
    value = 0
    for index, (draws, ones) in enumerate(BIASES):
        word = (1 << BLOCK) - 1 if not ones else 0
        for draw in range(draws):
            bits = generator.getrandbits(BLOCK)
            word = word | bits if ones else word & bits
        value |= word << (index * BLOCK)
    name = leaf[1] if leaf[0] != "macro" else f"{leaf[1]}/{leaf[2]}"
    for offset, limit in enumerate(BUS_LIMITS):
        word = bus_bits(name, limit)
        if word is None:
            word = generator.getrandbits(BLOCK)
        value |= word << ((len(BIASES) + offset) * BLOCK)
    return value


class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}
        self.programs = {}

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        leaf = self.netlist.leaf(bit)
        if leaf is not None:
            result = leaf_value(leaf)
        else:
            name, pin = self.netlist.driver[bit]
            cell = self.netlist.cells[name]
            function = self.netlist.library[cell["type"]]["functions"][pin]
            if function not in self.programs:
                self.programs[function] = python_expression(function)
            pins = {input_pin: self.value(bits[0]) for input_pin, bits in cell["connections"].items()
                    if cell["port_directions"].get(input_pin) == "input"}
            result = eval(self.programs[function], {}, {"pins": pins}) & MASK
        self.values[bit] = result
        return result


# PROOF
# Equal words only nominate a pair of nets. A pair counts as equal when ABC
# proves it over the shared leaves (registers cut by key), and a pair that
# ABC refutes or leaves undecided counts as different.
PROOF_CONFLICTS = int(os.environ.get("ECO_PROOF_CONFLICTS", "2000"))
PROOF_SECONDS = int(os.environ.get("ECO_PROOF_SECONDS", "1200"))


class Literal:
    def __init__(self, graph, value):
        self.graph = graph
        self.value = value

    def __invert__(self):
        return Literal(self.graph, self.value ^ 1)

    def __and__(self, other):
        return Literal(self.graph, self.graph.conjunction(self.value, other.value))

    def __or__(self, other):
        return ~(~self & ~other)

    def __xor__(self, other):
        return (self & ~other) | (~self & other)


class Graph:
    def __init__(self):
        self.inputs = {}
        self.nodes = [None]
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.nodes.append(("input", key))
            self.inputs[key] = 2 * (len(self.nodes) - 1)
        return self.inputs[key]

    def conjunction(self, left, right):
        if left > right:
            left, right = right, left
        if left == 0 or left == right ^ 1:
            return 0
        if left == 1 or left == right:
            return right
        if (left, right) not in self.table:
            self.nodes.append(("and", left, right))
            self.table[(left, right)] = 2 * (len(self.nodes) - 1)
        return self.table[(left, right)]

    # Binary AIGER wants the inputs first, so the nodes are numbered again.
    def write(self, path, outputs):
        order = [index for index, node in enumerate(self.nodes) if node and node[0] == "input"]
        order += [index for index, node in enumerate(self.nodes) if node and node[0] == "and"]
        number = {index: position + 1 for position, index in enumerate(order)}

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1) if literal > 1 else literal

        inputs = len(self.inputs)
        with open(path, "wb") as output:
            output.write(f"aig {len(order)} {inputs} 0 {len(outputs)} {len(order) - inputs}\n".encode())
            for literal in outputs:
                output.write(f"{renumber(literal)}\n".encode())
            for index in order[inputs:]:
                left, right = sorted((renumber(self.nodes[index][1]), renumber(self.nodes[index][2])), reverse=True)
                for delta in (2 * number[index] - left, left - right):
                    while delta >= 0x80:
                        output.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    output.write(bytes([delta]))


class Cones:
    def __init__(self, netlist, graph):
        self.netlist = netlist
        self.graph = graph
        self.literals = {}
        self.programs = {}

    # Q_N is taken as the inverse of Q, and every other leaf as an input of
    # its own, shared by both netlists where the leaves match.
    def leaf_literal(self, leaf):
        if leaf[0] == "const":
            return leaf[1]
        if leaf[0] == "q" and leaf[2] == "Q_N":
            return self.graph.input(json.dumps(["q", leaf[1], "Q"])) ^ 1
        return self.graph.input(json.dumps(leaf))

    def literal(self, bit):
        if bit in self.literals:
            return self.literals[bit]
        leaf = self.netlist.leaf(bit)
        if leaf is not None:
            result = self.leaf_literal(leaf)
        else:
            name, pin = self.netlist.driver[bit]
            cell = self.netlist.cells[name]
            function = self.netlist.library[cell["type"]]["functions"][pin]
            if function not in self.programs:
                self.programs[function] = python_expression(function)
            pins = {input_pin: Literal(self.graph, self.literal(bits[0])) for input_pin, bits in cell["connections"].items()
                    if cell["port_directions"].get(input_pin) == "input"}
            result = eval(self.programs[function], {}, {"pins": pins}).value
        self.literals[bit] = result
        return result


class Prover:
    def __init__(self, closed, patched):
        self.graph = Graph()
        self.cones = {"closed": Cones(closed, self.graph), "patched": Cones(patched, self.graph)}
        self.results = {}
        self.counts = {"proved_by_structure": 0, "proved_by_abc": 0, "refuted_or_undecided": 0}

    # pairs: ((side, bit), (side, bit)); returns the set of pairs proved equal.
    def prove(self, pairs):
        open_pairs = []
        outputs = []
        for pair in pairs:
            if pair in self.results:
                continue
            first = self.cones[pair[0][0]].literal(pair[0][1])
            second = self.cones[pair[1][0]].literal(pair[1][1])
            if first == second:
                self.results[pair] = True
                self.counts["proved_by_structure"] += 1
                continue
            open_pairs.append(pair)
            outputs.append((Literal(self.graph, first) ^ Literal(self.graph, second)).value)
        if open_pairs:
            proved = self.run_abc(outputs)
            for pair, result in zip(open_pairs, proved):
                self.results[pair] = result
                self.counts["proved_by_abc" if result else "refuted_or_undecided"] += 1
        return {pair for pair in pairs if self.results.get(pair)}

    # &fraig merges proved nodes, and &sat -z sets each output that it proves
    # to constant 0. An output left other than 0 is not proved, and a failed
    # or timed-out run proves nothing.
    def run_abc(self, outputs):
        with tempfile.TemporaryDirectory(prefix="eco_proof_") as folder:
            miter = os.path.join(folder, "miter.aig")
            rest = os.path.join(folder, "rest.aig")
            self.graph.write(miter, outputs)
            script = (f"&r {miter}; &st; &fraig -x -C {PROOF_CONFLICTS}; "
                      f"&sat -a -z -C {PROOF_CONFLICTS}; &w {rest}")
            try:
                run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=PROOF_SECONDS)
            except subprocess.TimeoutExpired:
                print(f"ECO proof: ABC timed out after {PROOF_SECONDS} s, {len(outputs)} pairs left unproved")
                return [False] * len(outputs)
            if run.returncode != 0 or not os.path.exists(rest):
                print(f"ECO proof: ABC failed, {len(outputs)} pairs left unproved: {run.stdout[-300:]}{run.stderr[-300:]}")
                return [False] * len(outputs)
            with open(rest, "rb") as result:
                header = result.readline().split()
                if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(outputs):
                    print(f"ECO proof: unexpected ABC output header {header}, {len(outputs)} pairs left unproved")
                    return [False] * len(outputs)
                return [int(result.readline()) == 0 for output in outputs]


def database_names(names):
    candidates = []
    for name in names:
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        for candidate in (escaped, name):
            if candidate not in candidates:
                candidates.append(candidate)
    return candidates


def unit(name):
    return name.split("/")[0] if "/" in name else ""


# COMPARISON
def match_gates(closed, patched):
    keys = {}
    for name, sinks in patched.gate_sinks.items():
        best = max(closed.gate_sinks, key=lambda gate: len(closed.gate_sinks[gate] & sinks))
        if closed.gate_sinks[best] & sinks and closed.gate_keys[best] not in keys.values():
            keys[name] = closed.gate_keys[best]
        else:
            keys[name] = "gate:new:" + min(sinks | {name})
    patched.set_gate_keys(keys)


# A register's inputs and clock, with the scan pins left out, so that a scan
# flop of the database and a plain flop of the netlist can be paired.
def register_inputs(netlist, simulation, key):
    cell = netlist.cells[netlist.registers[key]]
    words = tuple(sorted((pin, simulation.value(bits[0])) for pin, bits in cell["connections"].items()
                         if cell["port_directions"].get(pin) == "input" and pin not in CLOCK_PINS + SCAN_PINS))
    return (re.sub(r"^sg13g2_s", "sg13g2_", cell["type"]),
            json.dumps(netlist.clock_source(netlist.clock_bit(netlist.registers[key]))), words)


def compare(closed, patched):
    # A patched gate is the closed gate with which it shares the most
    # registers. A new register whose inputs and clock equal those of a
    # removed one is that register under another name.
    # A clock gate that repair cloned (clone_N_NAME) takes the key of NAME.
    keys = dict(closed.gate_keys)
    for name in closed.gate_keys:
        original = re.sub(r"^clone_\d+_", "", name)
        if original != name and original in closed.gate_keys:
            keys[name] = closed.gate_keys[original]
    closed.set_gate_keys(keys)
    closed.gates = {key: name for name, key in sorted(keys.items(), reverse=True)}

    # A closed register that the patched synthesis merged into an equal one
    # that both keep is that register too.
    aliases = {}
    merged = {}
    for attempt in range(4):
        match_gates(closed, patched)
        closed_sim = Simulation(closed)
        patched_sim = Simulation(patched)
        removed = {}
        for key in sorted(set(closed.registers) - set(patched.registers)):
            removed.setdefault(register_inputs(closed, closed_sim, key), []).append(key)
        found = {}
        for key in sorted(set(patched.registers) - set(closed.registers)):
            candidates = removed.get(register_inputs(patched, patched_sim, key))
            if candidates:
                found[key] = candidates.pop(0)
        kept = {}
        for key in sorted(set(closed.registers) & set(patched.registers)):
            kept.setdefault(register_inputs(closed, closed_sim, key), key)
        found_merged = {}
        for signature, keys in removed.items():
            if signature in kept:
                for key in keys:
                    if key not in found.values():
                        found_merged[key] = kept[signature]
        if not found and not found_merged:
            break
        aliases.update(found)
        merged.update(found_merged)
        patched.set_aliases(aliases)
        closed.set_aliases(merged)
    # A closed register whose wire the patched synthesis ties to a constant
    # holds that constant from reset on, and stays in the database.
    bits = {}
    for bit, names in patched.names.items():
        for name in names:
            bits.setdefault(name, bit)
    for key in sorted(set(closed.registers) - set(patched.registers)):
        leaf = patched.leaf(bits[key]) if key in bits else None
        if leaf and leaf[0] == "const":
            closed.constants[key] = leaf[1]
            print(f"ECO compare constant: {key} is {leaf[1]} in the patched netlist")
    for new_name, closed_name in sorted(aliases.items()):
        print(f"ECO compare alias: {new_name} is {closed_name}")
    for closed_name, kept_name in sorted(merged.items()):
        print(f"ECO compare merged: {closed_name} equals {kept_name}, which both keep")

    closed_points = closed.endpoints()
    patched_points = patched.endpoints()

    new_registers = sorted(set(patched.registers) - set(closed.registers))
    removed_registers = sorted(set(closed.registers) - set(patched.registers) - set(closed.constants))
    new_gates = sorted(set(patched.gates) - set(closed.gates))
    removed_gates = sorted(set(closed.gates) - set(patched.gates))

    # An endpoint is unchanged only where its two cones are proved equal.
    prover = Prover(closed, patched)
    candidates = {point: (("closed", closed_points[point]), ("patched", bit)) for point, bit in patched_points.items()
                  if point in closed_points and patched_sim.value(bit) == closed_sim.value(closed_points[point])}
    proved = prover.prove(list(candidates.values()))
    changed_points = sorted(point for point in patched_points if point not in candidates or candidates[point] not in proved)
    unproved = sorted(point for point in candidates if candidates[point] not in proved)
    for point in unproved:
        print(f"ECO proof: endpoint {' '.join(point)} has equal words but is not proved equal")

    # A merged register stands for the one it equals only if its inputs are
    # proved equal to that register's.
    merged_pairs = {}
    for closed_name, kept_name in merged.items():
        first = closed.cells[next(name for name in closed.cells if closed.kind(name) == "register"
                                  and SUFFIX.sub("", name) == closed_name)]
        second = closed.cells[closed.registers[kept_name]]
        for pin, bits in first["connections"].items():
            if first["port_directions"].get(pin) == "input" and pin not in CLOCK_PINS + SCAN_PINS:
                merged_pairs[(("closed", bits[0]), ("closed", second["connections"][pin][0]))] = closed_name
    merged_proved = prover.prove(list(merged_pairs))
    for pair, closed_name in merged_pairs.items():
        if pair not in merged_proved:
            raise SystemExit(f"ECO: merged register {closed_name} is not proved equal to {merged[closed_name]}")

    clock_changes = []
    for key in sorted(set(patched.registers) & set(closed.registers)):
        before = closed.clock_source(closed.clock_bit(closed.registers[key]))
        after = patched.clock_source(patched.clock_bit(patched.registers[key]))
        if before != after:
            clock_changes.append(key)

    # Closed nets that the database still holds, by their words
    known = {}
    for bit in closed.driver:
        name, pin = closed.driver[bit]
        if closed.kind(name) in ("buffer", "macro") or not closed.names[bit]:
            continue
        candidates = [candidate for candidate in database_names(closed.names[bit])
                      if closed.present is None or candidate in closed.present]
        if not candidates:
            continue
        word = closed_sim.value(bit)
        if word in (0, MASK):
            continue
        known.setdefault(word, []).append((bit, candidates))

    # A copied cone stops at a closed net only where the two are proved
    # equal. Nets nominated by their words are proved after each pass, and
    # the pass is made again without those that fail.
    refuted = set()
    for attempt in range(20):
        cells, edits, registers, gates, clocks, used = copy_cones(
            closed, patched, patched_sim, patched_points, changed_points, new_registers, new_gates, clock_changes,
            known, refuted)
        proved = prover.prove(sorted(used))
        failed = used - proved
        print(f"ECO proof: pass {attempt + 1}, {len(used)} closed nets reused, {len(failed)} of them not proved")
        if not failed:
            break
        refuted |= failed
    else:
        raise SystemExit("ECO: reused closed nets still unproved after 20 passes")
    for name, value in prover.counts.items():
        print(f"ECO proof {name}: {value}")

    # Registers that stay keep their database names, which are the closed
    # netlist's. A kept register that the patched synthesis maps as another
    # kind (with its enable gone, say) takes the patched name, which carries
    # that kind and the reset value, so that sign-off's equivalence check
    # pairs the flop with the synthesized one, inverted flops included.
    register_names = {key: database_names([name])[0] for key, name in closed.registers.items()}
    register_names.update({record["key"]: record["name"] for record in registers})
    renamed = []
    for key in sorted(set(closed.registers) & set(patched.registers)):
        before, after = closed.registers[key], patched.registers[key]
        if before != after and SUFFIX.sub("", before) == SUFFIX.sub("", after):
            register_names[key] = database_names([after])[0]
            renamed.append({"from": database_names([before])[0], "to": register_names[key]})

    return {
        "register_names": register_names,
        "gate_names": {key: database_names([name])[0] for key, name in closed.gates.items()},
        "registers": registers,
        "gates": gates,
        "cells": cells,
        "edits": edits,
        "clocks": clocks,
        "renamed": renamed,
        "removed": [database_names([closed.registers[key]])[0] for key in removed_registers]
                   + [database_names([closed.gates[key]])[0] for key in removed_gates],
        "summary": {
            "registers_new": len(new_registers),
            "registers_removed": len(removed_registers),
            "registers_changed": len({point[1] for point in changed_points if point[0] == "register"} - set(new_registers)),
            "clock_gates_new": len(new_gates),
            "clock_gates_removed": len(removed_gates),
            "endpoints_changed": len(edits),
            "endpoints_unproved": len(unproved),
            "registers_reclocked": len(clocks),
            "registers_renamed": len(renamed),
            "cells_copied": len(cells),
            "cells_copied_area_um2": round(sum(patched.library[cell["master"]]["area"] for cell in cells), 2),
        },
    }


def copy_cones(closed, patched, patched_sim, patched_points, changed_points, new_registers, new_gates, clock_changes,
               known, refuted):
    cells = []
    resolved = {}
    counter = [0]
    used = set()

    def resolve(bit):
        bit = patched.through_buffers(bit) if isinstance(bit, int) else bit
        if bit in resolved:
            return resolved[bit]
        leaf = patched.leaf(bit)
        if leaf is not None:
            if leaf[0] == "q":
                reference = ["newq" if leaf[1] in new_registers else "q", leaf[1]]
            elif leaf[0] == "gclk":
                raise SystemExit(f"ECO: clock gate output {leaf[1]} feeds data logic")
            elif leaf[0] == "undriven":
                reference = ["const", 0]
            else:
                reference = leaf
        else:
            word = patched_sim.value(bit)
            match = next((candidate for candidate in known.get(word, [])
                          if (("closed", candidate[0]), ("patched", bit)) not in refuted), None)
            if match:
                used.add((("closed", match[0]), ("patched", bit)))
                reference = ["net", match[1]]
            else:
                name, pin = patched.driver[bit]
                cell = patched.cells[name]
                counter[0] += 1
                cell_name = f"{unit(name)}/eco_cell_{counter[0]}".lstrip("/")
                record = {"name": cell_name, "master": cell["type"], "unit": unit(name), "pins": {}}
                for output_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(output_pin) == "output":
                        net = ["new", f"{unit(name)}/eco_net_{counter[0]}_{output_pin}".lstrip("/")]
                        record["pins"][output_pin] = net
                        resolved[bits[0]] = net
                cells.append(record)
                for input_pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(input_pin) == "input":
                        record["pins"][input_pin] = resolve(bits[0])
                return resolved[bit]
        resolved[bit] = reference
        return reference

    def clock_reference(source):
        if source[0] == "gate":
            if source[1] in new_gates:
                return ["newgate", source[1]]
            return ["gate", database_names([closed.gates[source[1]]])[0]]
        if source[0] == "root":
            return ["root", database_names([source[1]])[0]]
        return source

    edits = []
    for point in changed_points:
        reference = resolve(patched_points[point])
        if point[0] == "register" and point[1] in new_registers:
            continue
        if point[0] == "gate" and point[1] in new_gates:
            continue
        edits.append({"point": list(point), "net": reference})

    registers = []
    for key in new_registers:
        name = patched.registers[key]
        cell = patched.cells[name]
        pins = {pin: resolve(bits[0]) for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "input" and pin not in CLOCK_PINS}
        registers.append({"key": key, "name": database_names([name])[0], "master": cell["type"], "unit": unit(name),
                          "pins": pins, "clock": clock_reference(patched.clock_source(patched.clock_bit(name)))})
    gates = []
    for key in new_gates:
        name = patched.gates[key]
        cell = patched.cells[name]
        gates.append({"key": key, "master": cell["type"], "unit": unit(name),
                      "pins": {pin: resolve(cell["connections"][pin][0]) for pin in ("GATE", "SCE")},
                      "clock": clock_reference(patched.clock_source(cell["connections"]["CLK"][0]))})
    clocks = [{"key": key, "clock": clock_reference(patched.clock_source(
        patched.clock_bit(patched.registers[key])))} for key in clock_changes]
    return cells, edits, registers, gates, clocks, used


def main():
    library = read_liberty(os.environ["ECO_CELL_LIB"].split())
    present = None
    if os.environ.get("ECO_NAMES"):
        present = set()
        for line in open(os.environ["ECO_NAMES"]):
            present.add(line.rstrip("\n").split(" ", 1)[1])
    # The check compares functional mode: the scan chains exist only in the
    # database, and the synthesized scan output muxes have their scan inputs tied.
    holds = {"scan_en": 0, "test_mode": 0} if os.environ.get("ECO_CHECK") == "1" else {}
    closed = Netlist(os.environ["ECO_CLOSED_JSON"], library, present, holds)
    patched = Netlist(os.environ["ECO_PATCHED_JSON"], library, None, holds)
    changes = compare(closed, patched)
    with open(os.environ["ECO_CHANGES"], "w") as output:
        json.dump(changes, output, indent=1)
    for name, value in changes["summary"].items():
        print(f"ECO compare {name}: {value}")
    # Against the ECO core's own netlist nothing may be left to change.
    if os.environ.get("ECO_CHECK") == "1":
        left = {name: changes["summary"][name] for name in ("registers_new", "registers_changed", "clock_gates_new",
                                                              "endpoints_changed", "registers_reclocked")
                if changes["summary"][name]}
        for record in changes["registers"][:20]:
            print(f"ECO check: register {record['key']} is missing")
        for edit in changes["edits"][:20]:
            print(f"ECO check: endpoint {' '.join(edit['point'])} differs")
        if left:
            raise SystemExit(f"ECO check FAIL: {left}")
        print("ECO check PASS: every register, gate, macro and output port of the patched netlist has its function")
    for record in changes["registers"]:
        print(f"ECO new register {record['key']} ({record['master']}), clock {' '.join(record['clock'])}")
    for record in changes["gates"]:
        print(f"ECO new clock gate {record['key']}, clock {' '.join(record['clock'])}")
    if os.environ.get("ECO_CHECK") != "1":
        for name in changes["removed"]:
            print(f"ECO removed {name}")


# The cones run a few hundred cells deep, past Python's default stack.
def guarded():
    try:
        main()
    except BaseException as error:
        status.append(error)


status = []
sys.setrecursionlimit(1000000)
threading.stack_size(512 * 1024 * 1024)
thread = threading.Thread(target=guarded)
thread.start()
thread.join()
if status:
    print(f"ECO compare failed: {status[0]!r}")
    sys.exit(1)
