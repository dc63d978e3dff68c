
import argparse
import collections
import statistics

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Metal1", "Metal2", "Metal3", "Metal4"]
UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1e-3, "PF": 1.0, "NF": 1e3}


def read_spef(path):
    nets = {}
    names = {}
    r_scale = c_scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS"):
                section = key
            elif section == "*NAME_MAP" and len(words) == 2:
                names[key] = words[1]
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"total": float(words[2]) * c_scale, "driver": None, "sinks": [],
                       "cap": collections.Counter(), "res": []}
                nets[name] = net
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif net is None:
                continue
            elif section == "*CONN" and key in ("*I", "*P"):
                drives = (key == "*I" and words[2] == "O") or (key == "*P" and words[2] == "I")
                if drives:
                    net["driver"] = words[1]
                else:
                    net["sinks"].append(words[1])
            elif section == "*CAP":
                net["cap"][words[1]] += float(words[-1]) * c_scale
            elif section == "*RES":
                net["res"].append((words[1], words[2], float(words[3]) * r_scale))
    return nets


def elmore(net, r_factor=1.0, c_factor=1.0):
    """Largest wire-only Elmore delay (ps) from the driver to a sink."""
    if net["driver"] is None or not net["res"]:
        return 0.0
    edges = collections.defaultdict(list)
    for first, second, value in net["res"]:
        edges[first].append((second, value))
        edges[second].append((first, value))
    parent = {net["driver"]: (None, 0.0)}
    order = [net["driver"]]
    for node in order:
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = {node: net["cap"][node] for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * downstream[node]
    sinks = [delay[sink] for sink in net["sinks"] if sink in delay]
    return max(sinks, default=0.0) * r_factor * c_factor


def read_wires(path):
    wires = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            fields = dict(word.split("=") for word in words[1:])
            wires[words[0]] = {key: float(value) for key, value in fields.items()}
    return wires


def ratio(values):
    return statistics.median(values) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extract")
    parser.add_argument("wires")
    parser.add_argument("--rc-factor", type=float, default=1.0, help="corner scale on R and C")
    parser.add_argument("--long", type=float, default=200.0, help="long net length in um")
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    extract = read_spef(args.extract)
    wires = read_wires(args.wires)
    factor = args.rc_factor

    # PER LAYER FIT
    names = [name for name in extract if name in wires and sum(wires[name].get(l, 0) for l in LAYERS) > 0]
    lengths = numpy.array([[wires[n].get(l, 0.0) for l in LAYERS] for n in names])
    vias = numpy.array([[wires[n].get("via:" + v, 0.0) for v in VIAS] for n in names])
    caps = numpy.array([extract[n]["total"] for n in names]) * factor
    resistances = numpy.array([sum(r for _, _, r in extract[n]["res"]) for n in names]) * factor
    used = [i for i, layer in enumerate(LAYERS) if lengths[:, i].sum() > 50.0]
    c_fit = numpy.linalg.lstsq(lengths[:, used], caps, rcond=None)[0]
    r_matrix = numpy.hstack([lengths[:, used], vias])
    r_fit = numpy.linalg.lstsq(r_matrix, resistances, rcond=None)[0]
    print(f"nets {len(names)}, rc factor {factor}")
    print("layer   length_um  C_fF_per_um  R_ohm_per_um")
    for k, i in enumerate(used):
        print(f"{LAYERS[i]:7} {lengths[:, i].sum():9.0f}  {c_fit[k] * 1e3:11.4f}  {r_fit[k]:12.4f}")
    for k, via in enumerate(VIAS):
        print(f"via {via:7} count {vias[:, k].sum():6.0f}  R_ohm {r_fit[len(used) + k]:8.2f}")
    c_residual = caps - lengths[:, used] @ c_fit
    print(f"C fit residual rms {numpy.sqrt(numpy.mean(c_residual ** 2)) * 1e3:.2f} fF, "
          f"mean net C {caps.mean() * 1e3:.2f} fF")

    # WHOLE NETS
    print("set     nets  C_est/ext  R_est/ext  elmore_est/ext  sumC_est/ext  sum_elmore_est/ext")
    for label, low in (("all", 0.0), (f">{args.long:.0f}um", args.long)):
        chosen = [n for n in names if n in estimate and sum(wires[n].get(l, 0) for l in LAYERS) > low]
        c_ratio = [estimate[n]["total"] / (extract[n]["total"] * factor) for n in chosen]
        r_est = [sum(r for _, _, r in estimate[n]["res"]) for n in chosen]
        r_ext = [sum(r for _, _, r in extract[n]["res"]) * factor for n in chosen]
        r_ratio = [a / b for a, b in zip(r_est, r_ext) if b > 0]
        d_est = [elmore(estimate[n]) for n in chosen]
        d_ext = [elmore(extract[n], factor, factor) for n in chosen]
        d_ratio = [a / b for a, b in zip(d_est, d_ext) if b > 0.01]
        c_sum = sum(estimate[n]["total"] for n in chosen) / sum(extract[n]["total"] * factor for n in chosen)
        d_sum = sum(d_est) / sum(d_ext) if sum(d_ext) else float("nan")
        print(f"{label:7} {len(chosen):4}  {ratio(c_ratio):9.3f}  {ratio(r_ratio):9.3f}  "
              f"{ratio(d_ratio):14.3f}  {c_sum:12.3f}  {d_sum:18.3f}")


if __name__ == "__main__":
    main()
