#!/usr/bin/env python3
import re
import sys

UNIT_LINES = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DELIMITER", "*BUS_DELIMITER")


def read(path):
    """(header lines, port lines, {net name: [lines]}) with the name map applied."""
    with open(path) as stream:
        text = stream.read()
    names = {}
    if "*NAME_MAP" in text:
        section = text.split("*NAME_MAP", 1)[1]
        section = re.split(r"(?m)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)\b", section, 1)[0]
        names = dict(re.findall(r"(?m)^(\*\d+)\s+(\S+)", section))

    def expand(line):
        return re.sub(r"\*\d+", lambda m: names.get(m[0], m[0]), line) if names else line

    header, ports, nets, current, section = [], [], {}, None, "header"
    for line in text.splitlines():
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word == "*NAME_MAP":
            section = "map"
            continue
        if word == "*PORTS":
            section = "ports"
            continue
        if word == "*D_NET":
            section = "net"
            fields = expand(line).split()
            current = fields[1]
            nets[current] = [fields]
            continue
        if word == "*END" and section == "net":
            current = None
            section = "between"
            continue
        if section == "header":
            header.append(line)
        elif section == "ports" and line.strip():
            if word.startswith("*") and not re.match(r"\*\d+$", word):
                section = "between"
            else:
                ports.append(expand(line))
        elif section == "net" and current is not None and line.strip():
            nets[current].append(expand(line).split())
    return header, ports, nets


def units(header):
    return {line.split()[0]: line.split()[1:] for line in header if line.startswith(UNIT_LINES)}


def divider(header):
    for line in header:
        if line.startswith("*DIVIDER"):
            return line.split()[1]
    raise ValueError("no *DIVIDER line in the header")


# OpenSTA keeps one network for each hierarchical net when a block's SPEF is
# read with -path, so a core output buffer would be timed without the route to
# its pad, and an input pad without the core side of its net. The core's file
# is therefore joined into the chip's, and each net across the boundary becomes
# one network from its driver to all of its loads.
def merge(chip_path, core_path, instance, out_path):
    """Writes the joined file and returns a line that counts the nets."""
    chip_header, chip_ports, chip_nets = read(chip_path)
    core_header, _, core_nets = read(core_path)
    if units(chip_header) != units(core_header):
        raise ValueError(f"{chip_path} and {core_path} use different units or delimiters")
    # The hierarchy dividers may differ: the core is flat, so its own divider
    # must not stand unescaped in any of its names, and the joined file takes
    # the chip's divider.
    chip_divider, core_divider = divider(chip_header), divider(core_header)
    if chip_divider != "/":
        raise ValueError(f"{chip_path} uses the divider {chip_divider}, not /")

    # BOUNDARY
    # A core port appears as *P in the core's net and as INSTANCE:PORT in the chip's net.
    core_port_net = {}
    for name, lines in core_nets.items():
        ports = [fields[1] for fields in lines if fields[0] == "*P"]
        if len(ports) > 1:
            raise ValueError(f"core net {name} reaches ports {', '.join(ports)}")
        if ports:
            core_port_net[ports[0]] = name
    chip_port_net = {}
    for name, lines in chip_nets.items():
        for fields in lines:
            if fields[0] == "*I" and fields[1].startswith(f"{instance}:"):
                chip_port_net[fields[1].split(":", 1)[1]] = name
    # Escapes are left out of the comparison, since either file may escape a
    # bus bit. A core port net without its chip side would be timed as a
    # second network on the same net, so it stops the join. A chip pin
    # without a core side is kept, because the core leaves out a port net
    # that has no load.
    def plain(name):
        return name.replace("\\", "")

    core_by_plain = {plain(port): port for port in core_port_net}
    core_spelling = {port: core_by_plain[plain(port)] for port in chip_port_net if plain(port) in core_by_plain}
    unmatched = sorted(set(core_port_net) - set(core_spelling.values()))
    if unmatched:
        raise ValueError(f"{len(unmatched)} core port nets have no net in {chip_path}: {', '.join(unmatched[:5])}")
    joined = {core_spelling[port]: net for port, net in chip_port_net.items() if port in core_spelling}

    # Each joined net meets the core's side at one new inner node, and the core
    # side's inner nodes are numbered on after the chip side's.
    junction, offset, owner = {}, {}, {}
    for port, chip_net in joined.items():
        used = [int(token.rsplit(":", 1)[1]) for fields in chip_nets[chip_net] for token in fields
                if token.startswith(f"{chip_net}:") and token.rsplit(":", 1)[1].isdigit()]
        junction[port] = f"{chip_net}:{max(used, default=0) + 1}"
        offset[core_port_net[port]] = max(used, default=0) + 2
        owner[core_port_net[port]] = chip_net

    # The core's netlist is flat, so a slash in its names is part of the name.
    def inner(name):
        if core_divider != "/" and re.search(r"(?<!\\)" + re.escape(core_divider), name):
            raise ValueError(f"core name {name} holds its file's divider {core_divider}")
        return f"{instance}/" + re.sub(r"(?<!\\)/", r"\\/", name)

    def core_token(token):
        if token in junction:
            return junction[token]
        net, _, node = token.rpartition(":")
        if net in owner and node.isdigit():
            return f"{owner[net]}:{offset[net] + int(node)}"
        return inner(token)

    def boundary_pin(token):
        return token.startswith(f"{instance}:") and token.split(":", 1)[1] in core_spelling

    def chip_token(token):
        return junction[core_spelling[token.split(":", 1)[1]]] if boundary_pin(token) else token

    # NETS
    def sections(lines, rename, drop):
        conn, caps, ress = [], [], []
        part = None
        for fields in lines[1:]:
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                part = fields[0]
                continue
            if part == "*CONN":
                if not drop(fields):
                    conn.append([fields[0], rename(fields[1])] + fields[2:])
            elif part == "*CAP":
                caps.append([rename(token) for token in fields[1:-1]] + [fields[-1]])
            elif part == "*RES":
                ress.append([rename(fields[1]), rename(fields[2]), fields[3]])
        return conn, caps, ress, float(lines[0][2])

    def write_net(out, name, conn, caps, ress, total):
        out.write(f"*D_NET {name} {total:g}\n*CONN\n")
        out.writelines(" ".join(fields) + "\n" for fields in conn)
        out.write("*CAP\n")
        out.writelines(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(caps, 1))
        out.write("*RES\n")
        out.writelines(f"{index} {' '.join(fields)}\n" for index, fields in enumerate(ress, 1))
        out.write("*END\n\n")

    core_of_chip = {chip_net: core_port_net[port] for port, chip_net in joined.items()}
    with open(out_path, "w") as out:
        out.writelines(line + "\n" for line in chip_header)
        out.write("*PORTS\n")
        out.writelines(line + "\n" for line in chip_ports)
        out.write("\n")
        for name, lines in chip_nets.items():
            conn, caps, ress, total = sections(
                lines, chip_token, lambda f: f[0] == "*I" and boundary_pin(f[1]))
            if name in core_of_chip:
                side = sections(core_nets[core_of_chip[name]], core_token, lambda f: f[0] == "*P")
                conn, caps, ress, total = conn + side[0], caps + side[1], ress + side[2], total + side[3]
            write_net(out, name, conn, caps, ress, total)
        merged = set(core_of_chip.values())
        for name, lines in core_nets.items():
            if name not in merged:
                write_net(out, inner(name), *sections(lines, core_token, lambda f: f[0] == "*P"))
    return f"{len(chip_nets)} chip nets, {len(core_nets)} core nets, {len(joined)} joined at the boundary"


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: merge_spef.py CHIP_SPEF CORE_SPEF INSTANCE OUT_SPEF")
    print(merge(*sys.argv[1:5]))
