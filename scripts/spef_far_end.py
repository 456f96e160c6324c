"""Moves each resistor's wire capacitance in an estimate SPEF to its node away from the driver, as our
extraction places it."""

import argparse
import collections
import sys


def far_end(net, values, counts):
    """Node caps of one net with each resistor's capacitance at its end away from the driver."""
    pins = {name for name, _, _ in net["conn"]}
    drivers = [name for name, direction, kind in net["conn"] if (direction == "O") == (kind == "*I")]
    node_caps = net["caps"]
    ratios = values["ratios"]
    pin_via = values["pin_via"]
    pin_ratio = values["pin_ratio"]

    def is_via(resistance):
        return any(abs(resistance - via) < 1e-6 for via in values["vias"])

    # Each pin wire runs on the layer above the pin, through one cut lumped into its resistor. The writer
    # leaves out the caps of pin nodes, so a wire node's layer is found from its own cap, less the pin
    # wires' halves, over the resistance of its wires.
    wire_resistance = collections.defaultdict(float)
    pin_halves = collections.defaultdict(float)
    for first, second, resistance in net["res"]:
        if first == second or is_via(resistance):
            continue
        if first in pins or second in pins:
            grid = second if first in pins else first
            pin_halves[grid] += 0.5 * pin_ratio * max(0.0, resistance - pin_via)
        else:
            wire_resistance[first] += resistance
            wire_resistance[second] += resistance
    node_ratio = {}
    for node, resistance in wire_resistance.items():
        ratio = 2.0 * (node_caps.get(node, 0.0) - pin_halves[node]) / resistance
        node_ratio[node] = min(ratios, key=lambda candidate: abs(candidate - ratio))

    caps = {}
    neighbours = collections.defaultdict(set)
    for first, second, resistance in net["res"]:
        if first == second:
            continue
        neighbours[first].add(second)
        neighbours[second].add(first)
        if is_via(resistance):
            cap = 0.0
        elif first in pins or second in pins:
            cap = pin_ratio * max(0.0, resistance - pin_via)
        else:
            cap = resistance * node_ratio[first]
        edge = frozenset((first, second))
        caps[edge] = caps.get(edge, 0.0) + cap

    # The net's total is kept, since the layer found for a node can be off where wires of two layers meet.
    found = sum(caps.values())
    if len(drivers) != 1 or found <= 0.0:
        counts["kept"] += 1
        return node_caps
    scale = net["total"] / found
    moved = collections.defaultdict(float)
    seen = {drivers[0]}
    queue = [drivers[0]]
    while queue:
        node = queue.pop()
        for other in neighbours[node]:
            if other not in seen:
                seen.add(other)
                queue.append(other)
                moved[other] += scale * caps[frozenset((node, other))]
    if len(seen) != len(neighbours):
        counts["kept"] += 1
        return node_caps
    counts["moved"] += 1
    counts["scale_off"] += abs(scale - 1.0) > 0.05
    return moved


def write_net(output, net, node_caps):
    output.write(f"*D_NET {net['name']} {net['total']}\n*CONN\n")
    output.writelines(net["conn_lines"])
    output.write("*CAP\n")
    for index, (node, cap) in enumerate(node_caps.items(), 1):
        output.write(f"{index} {node} {cap}\n")
    output.write("*RES\n")
    for index, (first, second, resistance) in enumerate(net["res"], 1):
        output.write(f"{index} {first} {second} {resistance}\n")
    output.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="SPEF written by estimate_parasitics -spef_file")
    parser.add_argument("output")
    parser.add_argument("--layer", action="append", default=[], metavar="NAME=R,C",
                        help="routing layer values given to the estimate, kohm/um and fF/um")
    parser.add_argument("--via", action="append", default=[], metavar="NAME=R", help="cut layer, kohm")
    parser.add_argument("--pin-layer", default="M2", help="layer of the wires from pins to the route")
    parser.add_argument("--pin-via", default="V1", help="cut under the pin layer")
    arguments = parser.parse_args()

    layers = {}
    for entry in arguments.layer:
        name, numbers = entry.split("=")
        resistance, capacitance = (float(number) for number in numbers.split(","))
        layers[name] = (resistance, capacitance)
    vias = dict((entry.split("=")[0], float(entry.split("=")[1])) for entry in arguments.via)
    if arguments.pin_layer not in layers or arguments.pin_via not in vias:
        raise SystemExit("spef far end: no values for the pin layer or its cut")
    values = {"ratios": [capacitance / resistance for resistance, capacitance in layers.values()],
              "vias": list(vias.values()), "pin_via": vias[arguments.pin_via],
              "pin_ratio": layers[arguments.pin_layer][1] / layers[arguments.pin_layer][0]}

    counts = collections.Counter()
    net = None
    section = None
    with open(arguments.input) as spef, open(arguments.output, "w") as output:
        for line in spef:
            if net is None:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = {"name": fields[1], "total": float(fields[2]), "conn": [], "conn_lines": [],
                           "caps": {}, "res": []}
                    section = None
                else:
                    output.write(line)
                continue
            if line.startswith("*END"):
                write_net(output, net, far_end(net, values, counts))
                net = None
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CONN":
                net["conn"].append((fields[1], fields[2], fields[0]))
                net["conn_lines"].append(line)
            elif section == "*CAP" and len(fields) == 3:
                net["caps"][fields[1]] = net["caps"].get(fields[1], 0.0) + float(fields[2])
            elif section == "*CAP":
                raise SystemExit(f"spef far end: coupling capacitor in an estimate: {line.strip()}")
            elif section == "*RES":
                net["res"].append((fields[1], fields[2], float(fields[3])))
    print(f"spef far end: {counts['moved']} nets moved, {counts['kept']} kept as written (no single driver), "
          f"{counts['scale_off']} scaled by over 5% to keep their total")
    if counts["moved"] == 0:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
