#!/usr/bin/env python3
# ==========================================================================
# spare_set.py : spare set derived from the mapped fragment logic
# ==========================================================================
"""Counts the cells of the mapped fragment logic by type and place, and
writes the spare set that the base carries: half again of each type, at
each match net and beside the C10 configuration field.
"""

import argparse
import collections
import json
import math
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_mapped(path):
    """[(master, name, {pin: net})] of a flat mapped netlist."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    cells = []
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((master, name, dict(PIN.findall(body))))
    if not cells:
        raise SystemExit("spare_set: no cells in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mapped", required=True, help="fragment logic mapped onto the spare types")
    parser.add_argument("--ports", required=True, help="port map that logic.py wrote")
    parser.add_argument("--types", required=True, nargs="+", help="TYPE=MASTER of each spare type")
    parser.add_argument("--gate", required=True, nargs=2, metavar=("NAND", "INV"),
                        help="types of the match gate's pair")
    parser.add_argument("--buffer", required=True, help="type of the wide-net buffers")
    parser.add_argument("--flop", required=True, help="type of the new register")
    parser.add_argument("--select", required=True, help="type of the select pair of a changed register")
    parser.add_argument("--group", type=int, default=6, help="loads behind one buffer of a wide net")
    parser.add_argument("--least-flops", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    types = dict(entry.split("=", 1) for entry in arguments.types)
    type_of = {master: name for name, master in types.items()}
    for name in list(arguments.gate) + [arguments.buffer, arguments.flop, arguments.select]:
        if name not in types:
            raise SystemExit("spare_set: type %s has no master" % name)

    ports = json.load(open(arguments.ports))
    outputs = {entry["port"]: entry for entry in ports["outputs"]}
    cells = read_mapped(arguments.mapped)
    output_pin = {}
    loads = collections.defaultdict(list)
    for master, name, pins in cells:
        if master not in type_of:
            raise SystemExit("spare_set: %s is a %s, which is no spare type" % (name, master))
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                output_pin[name] = net
            else:
                loads[net].append(name)

    # Outputs that each cell reaches
    reached = {}

    def reach(net):
        if net not in reached:
            found = {net} if net in outputs else set()
            for name in loads.get(net, []):
                found |= reach(output_pin[name])
            reached[net] = found
        return reached[net]

    candidates = [entry for entry in ports["outputs"] if entry["kind"] == "enable"]
    inputs = {entry["port"]: entry for entry in ports["inputs"]}
    per_candidate = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(set)
    shared = collections.Counter()
    for master, name, pins in cells:
        found = reach(output_pin[name])
        if len(found) == 1 and outputs[next(iter(found))]["kind"] == "enable":
            enable = outputs[next(iter(found))]["name"]
            per_candidate[enable][type_of[master]] += 1
            for pin, net in pins.items():
                if net in inputs and inputs[net].get("leaf", [""])[0] == "register":
                    registers[enable].add(inputs[net]["leaf"][1])
        else:
            shared[type_of[master]] += 1
    if len(per_candidate) != len(candidates):
        raise SystemExit("spare_set: %d of %d match gates have logic of their own"
                         % (len(per_candidate), len(candidates)))

    # Wide nets are split into groups of loads behind buffers, which a root
    # buffer beside the driver feeds.
    groups = sum(math.ceil(len(names) / arguments.group) for names in loads.values()
                 if len(names) > arguments.group)
    roots = sum(1 for names in loads.values() if len(names) > arguments.group)

    need = collections.Counter()
    for counts in per_candidate.values():
        for name, count in counts.items():
            need[name] = max(need[name], count)
    shared[arguments.flop] += 1
    shared[arguments.buffer] += roots
    shared[arguments.select] += 2 * sum(1 for entry in ports["outputs"] if entry["kind"] == "keep")

    order = list(types)
    rows = []
    for name in sorted(need, key=order.index):
        rows.append(("decode", name, types[name], need[name], math.ceil(1.5 * need[name])))
    if groups:
        rows.append(("decode", arguments.buffer, types[arguments.buffer], groups / len(candidates),
                     math.ceil(1.5 * groups / len(candidates))))
    for name in arguments.gate:
        rows.append(("match", name, types[name], 1, 2))
    for name in sorted(shared, key=order.index):
        spares = math.ceil(1.5 * shared[name])
        if name == arguments.flop:
            spares = max(spares, arguments.least_flops)
        rows.append(("c10", name, types[name], shared[name], spares))

    def bit(name):
        return int(re.search(r"\[(\d+)\]$", name).group(1))

    with open(arguments.out, "w") as out:
        out.write("# Generated by eco/spare_set.py from the fragment logic mapped onto the spare\n")
        out.write("# types. Decode and match clusters are repeated for every match net; 'need'\n")
        out.write("# is what the mapped change uses in one cluster. A decode cluster sits at the\n")
        out.write("# registers that its anchor line names, a match cluster at the match net's\n")
        out.write("# loads, and the C10 cluster beside the C10 configuration field.\n")
        out.write("# %-8s %-10s %-24s %6s %6s\n" % ("cluster", "type", "master", "need", "spares"))
        for cluster, name, master, count, spares in rows:
            shown = ("%6d" % count) if float(count).is_integer() else ("%6.2f" % count)
            out.write("%-10s %-10s %-24s %s %6d\n" % (cluster, name, master, shown, spares))
        out.write("\n")
        for enable in sorted(registers, key=bit):
            out.write("anchor decode%d %s\n" % (bit(enable), " ".join(sorted(registers[enable]))))

    total_need = sum(count * (len(candidates) if cluster != "c10" else 1) for cluster, _, _, count, _ in rows)
    total_spares = sum(spares * (len(candidates) if cluster != "c10" else 1) for cluster, _, _, _, spares in rows)
    print("spare_set: %d decode and match clusters, %g cells needed, %d spares" % (len(candidates), total_need, total_spares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
