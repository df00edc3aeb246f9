#!/usr/bin/env python3
# ==========================================================================
# assign.py : mapped fragment logic assigned to the base's spares
# ==========================================================================
"""Assigns each cell of the mapped fragment logic to a free spare of the
routed base, and writes the rewiring as Tcl data for the layout change.

A net is named in the Tcl data as {pin INSTANCE PIN} (the base net on that
pin), {net NAME}, {port NAME} or {new NAME}.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import defread  # noqa: E402

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^spare_(match[0-9]+|decode[0-9]+|c10)_([a-z0-9_]+)_([0-9]+)$")
OUTPUTS = ("Y", "QN", "Q")


def read_mapped(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("assign: the mapped netlist joins nets by assign, which is not handled")
    cells = []
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        cells.append((name, master, dict(PIN.findall(body))))
    if not cells:
        raise SystemExit("assign: no cells in %s" % path)
    return cells


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def middle(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def braced(words):
    return "{%s}" % " ".join("{%s}" % word for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed base as DEF")
    parser.add_argument("--gate", required=True, nargs=2, metavar=("NAND", "INV"),
                        help="spare types of the match gate's pair")
    parser.add_argument("--buffer", required=True, help="spare type of the wide-net buffers")
    parser.add_argument("--flop", required=True, help="spare type of the new register")
    parser.add_argument("--select", required=True, help="spare type of the select pair of a changed register")
    parser.add_argument("--group", type=int, default=6)
    parser.add_argument("--tap-length", type=float, default=0.0,
                        help="a base net whose new loads lie farther from its driver (um) is tapped by a spare buffer")
    parser.add_argument("--net-length", type=float, default=0.0,
                        help="a net of the new logic whose loads lie farther from its driver (um) is driven "
                             "through a spare buffer beside the driver")
    parser.add_argument("--flop-off-ports", action="store_true",
                        help="the new register takes a spare flop that does not end a scan chain")
    parser.add_argument("--settle", action="store_true",
                        help="take spares for the scarcest masters first, each fixing its cell's place for the rest")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layout = defread.read_def(arguments.layout)
    ports = json.load(open(arguments.ports))
    cells = read_mapped(arguments.mapped)

    # Spares and their places
    free = collections.defaultdict(list)
    types = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            cluster, kind, index = match.groups()
            free[component.master].append(name)
            types[name] = (cluster, kind)
    if not free:
        raise SystemExit("assign: the base has no spares")
    place = {name: (component.x, component.y) for name, component in layout.components.items()}
    master_of_type = {}
    for name, (cluster, kind) in types.items():
        master_of_type.setdefault(kind, layout.components[name].master)
    for kind in list(arguments.gate) + [arguments.buffer, arguments.flop, arguments.select]:
        if kind not in master_of_type:
            raise SystemExit("assign: the base has no spare of type %s" % kind)
    anchors = {}
    by_cluster = collections.defaultdict(list)
    for name, (cluster, kind) in types.items():
        by_cluster[cluster].append(place[name])
    for cluster, points in by_cluster.items():
        anchors[cluster] = middle(points)

    used = {}

    def take(master, near, cluster=None, kind=None):
        """Nearest free spare of a master, from the cluster first."""
        pool = [name for name in free[master] if name not in used and (kind is None or types[name][1] == kind)]
        if cluster:
            own = [name for name in pool if types[name][0] == cluster]
            pool = own or pool
        if not pool:
            raise SystemExit("assign: no free spare %s is left" % master)
        best = min(pool, key=lambda name: (distance(place[name], near), name))
        used[best] = master
        return best

    # Leaves of the mapped logic
    inputs = {entry["port"]: entry for entry in ports["inputs"]}
    outputs = {entry["port"]: entry for entry in ports["outputs"]}

    # The new register is a spare flop on the C10 leaf
    registers = [entry for entry in ports["outputs"] if entry["kind"] == "register"]
    if len(registers) != 1:
        raise SystemExit("assign: %d new registers, where one spare flop serves" % len(registers))
    if arguments.flop_off_ports:
        # A spare flop that ends a scan chain drives a scan output, whose
        # port budget its new loads would share, so the other one is taken.
        output_of = {}
        for net, members in layout.nets.items():
            for inst, pin in members:
                if pin in OUTPUTS:
                    output_of[inst] = members

        def reaches_port(inst, depth=8):
            for member, pin in output_of.get(inst, []):
                if member == "PIN":
                    return True
                master = layout.components[member].master if member in layout.components else ""
                if depth and pin not in OUTPUTS and master.startswith(("BUF", "INV", "HB")) \
                        and reaches_port(member, depth - 1):
                    return True
            return False

        ends = {name for name in free[master_of_type[arguments.flop]] if reaches_port(name)}
        flops = [name for name in free[master_of_type[arguments.flop]]
                 if types[name] == ("c10", arguments.flop) and name not in used]
        flops = [name for name in flops if name not in ends] or flops
        if not flops:
            raise SystemExit("assign: no free spare flop in the C10 cluster")
        flop = min(flops, key=lambda name: (distance(place[name], anchors["c10"]), name))
        used[flop] = master_of_type[arguments.flop]
    else:
        flop = take(master_of_type[arguments.flop], anchors["c10"], "c10", arguments.flop)

    def leaf_net(port):
        entry = inputs[port]
        if "changed" in entry:
            return ["pin", entry["changed"], "D"]
        kind = entry["leaf"][0]
        if kind == "register":
            return ["pin", entry["leaf"][1], entry["leaf"][2]]
        if kind == "net":
            return ["net", entry["leaf"][1]]
        if kind == "port":
            return ["port", entry["leaf"][1]]
        if kind == "new":
            return ["pin", flop, "QN"]
        raise SystemExit("assign: leaf %s of unknown kind" % entry)

    # Places of the leaves
    def leaf_place(port):
        entry = inputs[port]
        if "changed" in entry:
            return place[entry["changed"]]
        kind, name = entry["leaf"][0], entry["leaf"][1]
        if kind == "register":
            return place[name]
        if kind == "new":
            return place[flop]
        if kind == "port":
            pin = layout.pins.get(name)
            if pin is None or not pin.placed:
                raise SystemExit("assign: port %s has no place" % name)
            return (pin.x, pin.y)
        raise SystemExit("assign: leaf %s has no place" % entry)

    output_net = {}
    net_pins = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, master, pins in cells:
        for pin, net in pins.items():
            net_pins[net].append(name)
            if pin in OUTPUTS:
                output_net[name] = net
            else:
                loads[net].append((name, pin))

    # Match gates beside the loads of their match nets
    gates = []
    fixed = collections.defaultdict(list)
    for gate in ports["gates"]:
        load_places = [place[inst] for inst, pin in layout.nets.get(gate["match"], [])
                       if inst in place and pin not in OUTPUTS]
        if not load_places:
            raise SystemExit("assign: match net %s has no placed loads" % gate["match"])
        near = middle(load_places)
        nand = take(master_of_type[arguments.gate[0]], near, kind=arguments.gate[0])
        inverter = take(master_of_type[arguments.gate[1]], near, kind=arguments.gate[1])
        gates.append((gate, nand, inverter))
        fixed[gate["enable"]].append(place[nand])
    # Select pairs beside the changed registers
    selects = []
    for entry in ports["outputs"]:
        if entry["kind"] == "keep":
            near = place[entry["name"]]
            first = take(master_of_type[arguments.select], near, kind=arguments.select)
            second = take(master_of_type[arguments.select], near, kind=arguments.select)
            value = [other["port"] for other in ports["outputs"]
                     if other["kind"] == "value" and other["name"] == entry["name"]][0]
            selects.append((entry["name"], first, second, entry["port"], value))
            fixed[entry["port"]].append(place[first])
            fixed[value].append(place[second])
        elif entry["kind"] == "register":
            fixed[entry["port"]].append(place[flop])
    for port in inputs:
        if port in net_pins:
            fixed[port].append(leaf_place(port))

    # Each cell is drawn to the middle of the other pins on its nets, by
    # repeated averaging, and then takes the nearest free spare of its kind.
    names = sorted(name for name, _, _ in cells)
    masters = {name: master for name, master, _ in cells}
    pins_of = {name: pins for name, _, pins in cells}
    spread = [point for points in fixed.values() for point in points]
    estimate = {name: middle(spread) for name in names}

    def settle(moving, rounds):
        for _ in range(rounds):
            for name in moving:
                points = []
                for net in pins_of[name].values():
                    others = fixed.get(net, []) + [estimate[other] for other in net_pins[net] if other != name]
                    if others:
                        points.append(middle(others))
                if points:
                    estimate[name] = middle(points)

    settle(names, 60)
    assigned = {}
    wanted = estimate
    if arguments.settle:
        wanted = {}
        # A master with few spares may have them in one cluster only, far
        # from where its cell would go. Its cells take theirs first, and the
        # rest of the logic is drawn to those places before it takes its own.
        remaining = set(names)
        while remaining:
            taken = collections.Counter(used.values())
            name = min(remaining, key=lambda name: (
                len(free[masters[name]]) - taken[masters[name]],
                -len(loads.get(output_net[name], [])), name))
            wanted[name] = estimate[name]
            assigned[name] = take(masters[name], estimate[name])
            estimate[name] = place[assigned[name]]
            remaining.remove(name)
            settle(sorted(remaining), 20)
    else:
        for name in sorted(names, key=lambda name: (-len(loads.get(output_net[name], [])), name)):
            assigned[name] = take(masters[name], estimate[name])
    # Nets of the mapped logic in the base's terms
    def net_of(net):
        if net in inputs:
            return leaf_net(net)
        return ["new", "eco_%s" % net.strip("_")]

    connections = collections.defaultdict(dict)
    for name, master, pins in cells:
        for pin, net in pins.items():
            connections[assigned[name]][pin] = net_of(net)

    # Wide nets: a root buffer beside the driver feeds groups of loads, split
    # by place, behind buffers of their own.
    buffers = []
    for net, net_loads in sorted(loads.items()):
        if len(net_loads) <= arguments.group or net in inputs:
            continue
        driver = [name for name in names if output_net[name] == net]
        if len(driver) != 1:
            raise SystemExit("assign: wide net %s has no driver cell" % net)
        root = take(master_of_type[arguments.buffer], place[assigned[driver[0]]], kind=arguments.buffer)
        trunk = ["new", "eco_%s_trunk" % net.strip("_")]
        connections[root]["A"] = net_of(net)
        connections[root]["Y"] = trunk
        buffers.append((root, net, 0))
        ordered = sorted(net_loads, key=lambda load: (place[assigned[load[0]]][1], place[assigned[load[0]]][0]))
        for first in range(0, len(ordered), arguments.group):
            group = ordered[first:first + arguments.group]
            near = middle([place[assigned[name]] for name, _ in group])
            buffer = take(master_of_type[arguments.buffer], near, kind=arguments.buffer)
            branch = ["new", "eco_%s_%d" % (net.strip("_"), len(buffers))]
            connections[buffer]["A"] = trunk
            connections[buffer]["Y"] = branch
            for name, pin in group:
                connections[assigned[name]][pin] = branch
            buffers.append((buffer, net, len(group)))

    # Long inputs: a base net whose new loads lie far from its driver, such
    # as a reset leaf's output, reaches them through a spare buffer beside
    # the driver, so that the driver keeps its slew.
    taps = []
    reaches = []
    for port in sorted(inputs):
        if port not in loads:
            continue
        origin = leaf_place(port)
        far = max(distance(origin, place[assigned[name]]) for name, _ in loads[port])
        reaches.append((port, far))
        if not arguments.tap_length or far <= arguments.tap_length:
            continue
        buffer = take(master_of_type[arguments.buffer], origin, kind=arguments.buffer)
        tapped = ["new", "eco_tap_%d" % len(taps)]
        connections[buffer]["A"] = net_of(port)
        connections[buffer]["Y"] = tapped
        for name, pin in loads[port]:
            connections[assigned[name]][pin] = tapped
        taps.append((buffer, port, far))

    # Long nets of the new logic: a net whose loads lie far from the spare
    # that drives it reaches them through a spare buffer beside the driver,
    # since a spare gate of the smallest size can't drive the wire alone.
    lengthened = []
    buffered = {net for _, net, _ in buffers}
    for net, net_loads in sorted(loads.items()):
        if not arguments.net_length or net in inputs or net in buffered or net not in output_net.values():
            continue
        driver = assigned[[name for name in names if output_net[name] == net][0]]
        far = max(distance(place[driver], place[assigned[name]]) for name, _ in net_loads)
        if far <= arguments.net_length:
            continue
        buffer = take(master_of_type[arguments.buffer], place[driver], kind=arguments.buffer)
        driven = ["new", "eco_%s_far" % net.strip("_")]
        connections[buffer]["A"] = net_of(net)
        connections[buffer]["Y"] = driven
        for name, pin in net_loads:
            connections[assigned[name]][pin] = driven
        lengthened.append((buffer, net, far))

    # Gate pairs, the new register and the changed registers
    gate_rows = []
    for gate, nand, inverter in gates:
        enable_net = [entry["port"] for entry in ports["outputs"] if entry["port"] == gate["enable"]][0]
        inner = ["new", "eco_gate_%s" % re.search(r"\[(\d+)\]$", gate["match"]).group(1)]
        gated = ["new", gate["kept"]]
        connections[nand]["A"] = ["net", gate["match"]]
        connections[nand]["B"] = net_of(enable_net)
        connections[nand]["Y"] = inner
        connections[inverter]["A"] = inner
        connections[inverter]["Y"] = gated
        gate_rows.append((gate["match"], inverter, gate["kept"]))
    register_port = registers[0]["port"]
    connections[flop]["D"] = net_of(register_port)
    changed_rows = []
    for register, first, second, keep, value in selects:
        kept = ["new", "eco_keep_%d" % len(changed_rows)]
        selected = ["new", "eco_select_%d" % len(changed_rows)]
        connections[first]["A"] = ["pin", register, "D"]
        connections[first]["B"] = net_of(keep)
        connections[first]["Y"] = kept
        connections[second]["A"] = kept
        connections[second]["B"] = net_of(value)
        connections[second]["Y"] = selected
        changed_rows.append((register, selected))

    # ----------------------------------------------------------------------
    # Tcl data and report
    # ----------------------------------------------------------------------

    with open(arguments.out, "w") as out:
        out.write("# Spare assignment of the fragment logic, from %s\n\n" % arguments.mapped)
        out.write("set spare_connections {\n")
        for spare in sorted(connections):
            pins = " ".join("%s %s" % (pin, braced(net)) for pin, net in sorted(connections[spare].items()))
            out.write("  {%s} {%s}\n" % (spare, pins))
        out.write("}\n\n")
        out.write("set spare_gates {\n")
        for match, inverter, kept in gate_rows:
            out.write("  {%s} {%s} {%s}\n" % (match, inverter, kept))
        out.write("}\n\n")
        out.write("set spare_register {%s}\n\n" % flop)
        out.write("set spare_changed {\n")
        for register, net in changed_rows:
            out.write("  {%s} %s\n" % (register, braced(net)))
        out.write("}\n")

    counts = collections.Counter(master for master in used.values())
    spares = collections.Counter(layout.components[name].master for name in types)
    with open(arguments.report, "w") as report:
        report.write("%-26s %6s %6s\n" % ("master", "used", "spares"))
        for master in sorted(spares):
            report.write("%-26s %6d %6d\n" % (master, counts[master], spares[master]))
        report.write("\nmatch gates, distance from the loads' middle (um)\n")
        for gate, nand, inverter in gates:
            load_places = [place[inst] for inst, pin in layout.nets.get(gate["match"], [])
                           if inst in place and pin not in OUTPUTS]
            report.write("  %-12s %-32s %5.1f  %-32s %5.1f\n" % (
                gate["match"], nand, distance(place[nand], middle(load_places)),
                inverter, distance(place[inverter], middle(load_places))))
        report.write("\nwide nets\n")
        for buffer, net, size in buffers:
            report.write("  %-32s %s, %s\n" % (buffer, net, "%d loads" % size if size else "root"))
        report.write("\ninputs, farthest new load from the driver (um)\n")
        for port, far in sorted(reaches, key=lambda item: -item[1]):
            tap = [buffer for buffer, tapped, _ in taps if tapped == port]
            report.write("  %-10s %-36s %6.1f  %s\n" % (port, " ".join(net_of(port)), far,
                                                      "tapped by %s" % tap[0] if tap else ""))
        report.write("\nnets of the new logic driven through a buffer, farthest load (um)\n")
        for buffer, net, far in lengthened:
            report.write("  %-32s %-12s %6.1f\n" % (buffer, net, far))
        report.write("\nmapped cells, distance from their estimated place (um)\n")
        for name in names:
            report.write("  %-10s %-24s %-32s %5.1f\n" % (name, masters[name], assigned[name],
                                                       distance(place[assigned[name]], wanted[name])))
    print("assign: %d spares used of %d, %d match gates, %d buffers, register %s"
          % (len(used), len(types), len(gates), len(buffers), flop)
          + (", %d long inputs tapped" % len(taps) if arguments.tap_length else "")
          + (", %d long nets buffered" % len(lengthened) if arguments.net_length else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
