#!/usr/bin/env python3
# ==========================================================================
# logic.py : fragment logic as a module for spare mapping
# ==========================================================================
"""Writes the new logic that cones.py found as one Verilog module.

The match gates and the input selects of changed registers are left out,
since each is built from a fixed pair of spares beside its late input. The
module's ports are the leaves of the cones and the values that the layout
change needs: the enable of each match gate, the data input of each new
register, and the two select terms of each changed register.
"""

import argparse
import gzip
import json
import re
import sys


# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------

def read_functions(paths, masters):
    """{master: (output pin, function)} for the named masters."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = match.group(1)
            if master not in masters or master in functions:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 400]
                function = re.match(r"[^}]*?function\s*:\s*\"([^\"]+)\"", rest, re.S)
                direction = re.match(r"[^}]*?direction\s*:\s*(\w+)", rest, re.S)
                if function and direction and direction.group(1) == "output":
                    functions[master] = (pin.group(1), function.group(1))
                    break
    missing = sorted(set(masters) - set(functions))
    if missing:
        raise SystemExit("logic: no function for %s" % ", ".join(missing))
    return functions


def verilog_expression(function, names):
    """Liberty function to a Verilog expression over the named nets."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")

    def pin(match):
        name = match.group(0)
        if name not in names:
            raise SystemExit("logic: function %r names pin %s, which is not connected" % (function, name))
        return names[name]

    return re.sub(r"\b[A-Za-z]\w*\b", pin, expression)


# --------------------------------------------------------------------------
# Module
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True, help="cone data that cones.py wrote")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--select", required=True, help="kept net that selects the read-back value")
    parser.add_argument("--module", required=True, help="Verilog module to write")
    parser.add_argument("--ports", required=True, help="port map to write")
    arguments = parser.parse_args()

    cones = json.load(open(arguments.cones))
    cells = cones["cells"]
    drivers = {}
    for name, cell in cells.items():
        for pin, connection in cell["pins"].items():
            if connection["direction"] == "OUTPUT":
                drivers[connection["net"]] = name

    functions = read_functions(arguments.liberty, {cell["master"] for cell in cells.values()})

    # Match gates
    gates = {}
    for kept, base in cones["takes"]:
        name = drivers.get(kept)
        if name is None:
            raise SystemExit("logic: %s has no driver" % kept)
        master = cells[name]["master"]
        inputs = [connection["net"] for connection in cells[name]["pins"].values()
                  if connection["direction"] == "INPUT"]
        if functions[master][1].replace(" ", "") not in ("(A*B)", "(B*A)") or base not in inputs:
            raise SystemExit("logic: %s is driven by %s, which is no two-input AND of %s" % (kept, master, base))
        enable = [net for net in inputs if net != base]
        if len(enable) != 1:
            raise SystemExit("logic: %s takes %s on both inputs" % (kept, base))
        gates[kept] = {"match": base, "enable": enable[0], "cell": name}

    # Outputs and the cells behind them
    outputs = []
    for kept in sorted(gates, key=lambda net: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", net)]):
        outputs.append(("enable", kept, gates[kept]["enable"]))
    for name, register in sorted(cones["registers"].items()):
        outputs.append(("register", name, register["pins"]["D"]["net"]))
    select = cones["kept"][cones["kept"].index(arguments.select)] if arguments.select in cones["kept"] else None
    if cones["changed"] and select is None:
        raise SystemExit("logic: changed registers, but no kept net %s" % arguments.select)
    new_outputs = {}
    for name, register in cones["registers"].items():
        for pin, connection in register["pins"].items():
            if connection["direction"] == "OUTPUT":
                new_outputs[connection["net"]] = (name, pin)
    if cones["changed"] and len(new_outputs) != 1:
        raise SystemExit("logic: changed registers need exactly one new register output")

    used = set()
    stack = [net for kind, name, net in outputs] + ([select] if select else [])
    while stack:
        net = stack.pop()
        name = drivers.get(net)
        if name is None or name in used:
            continue
        if any(net == gate["match"] for gate in gates.values()):
            continue
        used.add(name)
        stack.extend(connection["net"] for connection in cells[name]["pins"].values()
                     if connection["direction"] == "INPUT")

    # Names of the module's nets
    nets = {}

    def wire(net):
        if net not in nets:
            nets[net] = "n%d" % len(nets)
        return nets[net]

    inputs = []
    for net, leaf in sorted(cones["leaves"].items()):
        if leaf[0] == "net" and any(net == gate["match"] for gate in gates.values()):
            continue
        inputs.append(("leaf", net, leaf))

    lines = []
    ports = {"inputs": [], "outputs": [], "gates": []}
    for index, (kind, net, leaf) in enumerate(inputs):
        port = "in%d" % index
        if kind == "leaf":
            nets[net] = port
            ports["inputs"].append({"port": port, "leaf": leaf, "net": net})
        else:
            ports["inputs"].append({"port": port, "changed": net})
    for index, (kind, name, net) in enumerate(outputs):
        port = "out%d" % index
        ports["outputs"].append({"port": port, "kind": kind, "name": name})
        lines.append("  assign %s = %s;" % (port, wire(net)))
    # A changed register takes the new register's value where the select
    # net is set, and its old input elsewhere. The old input is late, so it
    # passes only the two NAND gates of a fixed pair beside the register,
    # which take the select's complement (keep) and the value gated by the
    # select (value), both in inverted form.
    for name in sorted(cones["changed"]):
        (new_net, (register, pin)), = new_outputs.items()
        value = wire(new_net) if pin == "Q" else "~" + wire(new_net)
        port = "out%d" % len(ports["outputs"])
        ports["outputs"].append({"port": port, "kind": "keep", "name": name})
        lines.append("  assign %s = ~%s;" % (port, wire(select)))
        port = "out%d" % len(ports["outputs"])
        ports["outputs"].append({"port": port, "kind": "value", "name": name})
        lines.append("  assign %s = ~(%s & %s);" % (port, wire(select), value))
    for kept, gate in sorted(gates.items()):
        ports["gates"].append({"kept": kept, "match": gate["match"],
                               "enable": [entry["port"] for entry in ports["outputs"]
                                          if entry["kind"] == "enable" and entry["name"] == kept][0]})

    for name in sorted(used):
        cell = cells[name]
        output_pin, function = functions[cell["master"]]
        names = {pin: wire(connection["net"]) for pin, connection in cell["pins"].items()}
        lines.append("  assign %s = %s;" % (names[output_pin], verilog_expression(function, names)))

    port_names = [entry["port"] for entry in ports["inputs"]] + [entry["port"] for entry in ports["outputs"]]
    inner = sorted(name for net, name in nets.items() if not name.startswith("in"))
    with open(arguments.module, "w") as out:
        out.write("// Generated by eco/logic.py from %s\n" % cones["netlist"])
        out.write("module fragment_logic (\n  %s\n);\n" % ",\n  ".join(port_names))
        for entry in ports["inputs"]:
            out.write("  input  %s;\n" % entry["port"])
        for entry in ports["outputs"]:
            out.write("  output %s;\n" % entry["port"])
        for name in inner:
            out.write("  wire   %s;\n" % name)
        out.write("\n".join(lines) + "\nendmodule\n")
    json.dump(ports, open(arguments.ports, "w"), indent=1)

    print("logic: %d cells, %d inputs, %d outputs, %d match gates"
          % (len(used), len(inputs), len(ports["outputs"]), len(gates)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
