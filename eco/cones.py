#!/usr/bin/env python3
# ==========================================================================
# cones.py : new logic of the revision, cut from its netlist
# ==========================================================================
"""New logic of the revision, as Tcl data for the layout change.

The new logic is the fan-in of each register and kept net that the base
lacks, back to what the base has. Cell and net names are the revision's.
"""

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?)"


# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

def read_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return masters


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (master, {pin: net})}, aliases {net: net}, ports and wires."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    ports = set()
    wires = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("module", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            body = re.sub(r"\[\d+:\d+\]", "", words[1]) if len(words) > 1 else ""
            width = re.search(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 1 else None
            for name in body.split(","):
                name = plain(name)
                if not name:
                    continue
                target = ports if words[0] != "wire" else wires
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add("%s[%d]" % (name, bit))
                else:
                    target.add(name)
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            aliases[plain(left)] = plain(right)
            continue
        match = re.match(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("cones: cannot read statement %r" % statement[:80])
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return instances, aliases, ports, wires


def instance_names(path):
    """Instance names of a netlist, for the base."""
    text = open(path).read()
    names = set()
    for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(", text, re.M):
        names.add(plain(name))
    return names


def wire_names(path):
    text = open(path).read()
    names = set()
    for declaration in re.findall(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;",
                                  text, re.M):
        high, low, name = declaration
        name = plain(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                names.add("%s[%d]" % (name, bit))
        else:
            names.add(name)
    return names


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--base", required=True, help="final netlist of the base layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kept", action="append", required=True,
                        help="pattern of the kept nets that the revision adds")
    parser.add_argument("--base-kept", action="append", required=True,
                        help="pattern of the kept nets of the base")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", help="the same data, with pin directions, for the spare mapping")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    instances, aliases, ports, wires = read_netlist(arguments.netlist)
    base_instances = instance_names(arguments.base)
    base_nets = wire_names(arguments.base)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit("cones: no LEF view of %s" % master)
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[resolve(net)] = (name, pin)

    def sequential(name):
        return bool(SEQUENTIAL.match(instances[name][0]))

    new_registers = sorted(name for name in instances
                           if sequential(name) and name not in base_instances
                           and not instances[name][0].startswith("ICG"))
    def matcher(patterns):
        expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in patterns]
        return lambda net: any(expression.fullmatch(net) for expression in expressions)

    base_kept = matcher(arguments.base_kept)
    is_kept = matcher(arguments.kept)
    kept = sorted({resolve(net) for net in wires | set(aliases) if is_kept(net)})
    if not new_registers:
        raise SystemExit("cones: the revision has no register that the base lacks")
    if not kept:
        raise SystemExit("cones: no net of the revision matches %s" % arguments.kept)
    missing = [net for net in kept if net in base_nets]
    if missing:
        raise SystemExit("cones: kept nets %s are in the base already" % missing[:4])

    # Walk back from each target to the nets that the base has
    cells = {}
    leaves = {}
    inner = set()

    def walk(net):
        net = resolve(net)
        if net in leaves or net in inner:
            return
        if net in ports:
            leaves[net] = ("port", net)
            return
        if base_kept(net):
            if net not in base_nets:
                raise SystemExit("cones: the base layout has no net %s" % net)
            leaves[net] = ("net", net)
            return
        if net not in drivers:
            raise SystemExit("cones: %s has no driver" % net)
        name, pin = drivers[net]
        if sequential(name):
            if name in new_registers:
                leaves[net] = ("new", name, pin)
            elif name in base_instances:
                leaves[net] = ("register", name, pin)
            else:
                raise SystemExit("cones: register %s is in neither design" % name)
            return
        inner.add(net)
        master, pins = instances[name]
        cells[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                walk(input_net)

    def inputs_of(name):
        master, pins = instances[name]
        return [resolve(net) for pin, net in pins.items()
                if directions[master].get(pin) == "INPUT" and pin not in ("CLK", "clk")]

    new_outputs = set()
    for name in new_registers:
        master, pins = instances[name]
        new_outputs |= {resolve(net) for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"}
        for net in inputs_of(name):
            walk(net)
    for net in kept:
        walk(net)

    # Each kept net takes the loads of the one kept base net in its cone
    takes = []
    for net in kept:
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in leaves:
                if leaves[current][0] == "net":
                    reached.add(current)
                continue
            stack.extend(inputs_of(drivers[current][0]))
        if len(reached) > 1:
            raise SystemExit("cones: %s reads the base nets %s" % (net, sorted(reached)))
        takes.extend((net, leaf) for leaf in reached)

    # Registers of the base whose input reads a new register, other than
    # through a kept net
    changed = []
    for name in sorted(instances):
        if not sequential(name) or name in new_registers or name not in base_instances:
            continue
        stack = inputs_of(name)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new_outputs:
                changed.append(name)
                break
            if net in kept:
                continue
            if net in drivers and not sequential(drivers[net][0]):
                stack.extend(inputs_of(drivers[net][0]))

    # ----------------------------------------------------------------------
    # Tcl data
    # ----------------------------------------------------------------------

    def braced(word):
        return "{%s}" % word

    with open(arguments.out, "w") as out:
        out.write("# New logic of the revision, from %s\n\n" % arguments.netlist)
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            connections = " ".join("%s %s" % (pin, braced(resolve(net))) for pin, net in sorted(pins.items()))
            out.write("  {%s %s {%s}}\n" % (braced(name), master, connections))
        out.write("}\n\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            master, pins = instances[name]
            connections = " ".join("%s %s" % (pin, braced(resolve(net))) for pin, net in sorted(pins.items()))
            clock = resolve(pins.get("CLK", ""))
            gate = drivers.get(clock, ("", ""))[0]
            out.write("  {%s %s {%s} %s}\n" % (braced(name), master, connections, braced(gate)))
        out.write("}\n\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            out.write("  %s {%s}\n" % (braced(net), " ".join(braced(word) for word in leaves[net])))
        out.write("}\n\n")
        out.write("set eco_kept {%s}\n\n" % " ".join(braced(net) for net in kept))
        out.write("set eco_takes {\n")
        for net, leaf in takes:
            out.write("  %s %s\n" % (braced(net), braced(leaf)))
        out.write("}\n\n")
        out.write("set eco_changed {%s}\n" % " ".join(braced(name) for name in sorted(changed)))

    if arguments.json:
        def described(master, pins):
            return {"master": master,
                    "pins": {pin: {"net": resolve(net), "direction": directions[master].get(pin, "")}
                             for pin, net in sorted(pins.items())}}
        data = {
            "netlist": arguments.netlist,
            "cells": {name: described(*cells[name]) for name in sorted(cells)},
            "registers": {name: dict(described(*instances[name]),
                                     gate=drivers.get(resolve(instances[name][1].get("CLK", "")), ("", ""))[0])
                          for name in new_registers},
            "leaves": {net: list(leaves[net]) for net in sorted(leaves)},
            "kept": kept,
            "takes": [[net, leaf] for net, leaf in takes],
            "changed": {name: resolve(instances[name][1]["D"]) for name in sorted(changed)},
        }
        with open(arguments.json, "w") as out:
            json.dump(data, out, indent=1, sort_keys=True)

    print("cones: %d cells, %d new registers, %d kept nets, %d leaves, changed registers %s"
          % (len(cells), len(new_registers), len(kept), len(leaves), " ".join(changed) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
