#!/usr/bin/env python3
# ==========================================================================
# check_eco_provisions.py : fragment-rule ECO needs in the base netlist
# ==========================================================================
"""Hold a gate-level netlist of the base to what the fragment-rule ECO needs.

The ECO's flop sits on the C10 clock leaf and is written by a control write
as its slot passes from R9 to C10.  So the netlist must hold the R9 slot's
valid, write, table number and data bit 3 registers, the C10 gate's enable
must be high whenever the R9 slot holds a configuration packet or reset is
asserted, and every candidate's match must be a named net for the ECO gate.
The enable is evaluated over every value of the registers that its cone
starts from, with the cell functions read from Liberty.
"""

import argparse
import gzip
import itertools
import re
import sys

C10_GATE = "u_priority.u_c10_gate"
R9_SLOT = "u_slot_r9"
RESET_LEAF = re.compile(r"^u_reset_tree\.leaf\[\d+\]")
CONTROL_DATA_BIT = 3
MAX_CONE_INPUTS = 12


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and assigns as {lhs: rhs}."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    assigns = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output",
                                                   "wire", "inout", "reg")):
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise CheckError("unread assign: %s" % statement[:80])
            assigns[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"%s\s+%s\s*\((.*)\)$" % (identifier, identifier), statement, flags=re.S)
        if not match:
            raise CheckError("unread statement: %s" % statement[:80])
        cell, name, body = match.group(1), match.group(2), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net_name(net) if net.strip() else None
        instances[instance_name(name)] = (cell, pins)
    if not instances:
        raise CheckError("no instances in %s" % path)
    return instances, assigns


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


def net_name(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

def read_liberty(paths, wanted, macros=()):
    """Pin directions and output functions of the wanted cells but macros."""
    wanted = {cell for cell in wanted if cell not in macros}
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin_match.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b",
                                   body) is not None
            cells[name] = (pins, sequential)
    missing = wanted - set(cells)
    if missing:
        raise CheckError("cells not in the Liberty files: %s" % ", ".join(sorted(missing)))
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise CheckError("unbalanced Liberty group")


def function_code(function):
    tokens = re.findall(r"\w+|[()!*&+|^']", function)
    out = []
    for token in tokens:
        if token in ("*", "&"):
            out.append(" and ")
        elif token in ("+", "|"):
            out.append(" or ")
        elif token == "!":
            out.append(" not ")
        elif token == "^":
            out.append(" != ")
        elif token == "'":
            raise CheckError("postfix negation in function %s" % function)
        else:
            out.append(token if token in ("(", ")") else "v[%r]" % token)
    code = "".join(out).strip()
    if " != " in code and ("and" in code or "or" in code):
        raise CheckError("mixed XOR function %s" % function)
    return compile(code, function, "eval")


# --------------------------------------------------------------------------
# Cone of the C10 gate's enable
# --------------------------------------------------------------------------

def drivers_of(instances, cells):
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            continue
        for pin, net in pins.items():
            direction = cells[cell][0].get(pin, (None, None))[0]
            if direction == "output" and net:
                drivers[net] = (name, pin)
    return drivers


def evaluate(net, instances, cells, drivers, assigns, start_values, cache):
    if net in cache:
        return cache[net]
    if net in ("1'b0", "1'h0"):
        return False
    if net in ("1'b1", "1'h1"):
        return True
    if net in start_values:
        return start_values[net]
    if net in assigns:
        value = evaluate(assigns[net], instances, cells, drivers, assigns, start_values, cache)
    else:
        name, pin = drivers[net]
        cell, pins = instances[name]
        values = {}
        for input_pin, input_net in pins.items():
            if cells[cell][0].get(input_pin, (None, None))[0] == "input":
                values[input_pin] = evaluate(input_net, instances, cells, drivers, assigns,
                                             start_values, cache)
        function = cells[cell][0][pin][1]
        value = bool(eval(function_code(function), {}, {"v": values}))
    cache[net] = value
    return value


def cone_starts(net, instances, cells, drivers, assigns, seen=None):
    """Nets where the cone of net begins: register outputs, ports, constants."""
    seen = set() if seen is None else seen
    if net in seen:
        return set()
    seen.add(net)
    if net in assigns:
        return cone_starts(assigns[net], instances, cells, drivers, assigns, seen)
    if net not in drivers:
        return {net}
    name, _ = drivers[net]
    cell, pins = instances[name]
    if cells[cell][1]:
        return {net}
    starts = set()
    for pin, input_net in pins.items():
        if cells[cell][0].get(pin, (None, None))[0] == "input" and input_net:
            starts |= cone_starts(input_net, instances, cells, drivers, assigns, seen)
    return starts


# --------------------------------------------------------------------------
# Configuration slot layout
# --------------------------------------------------------------------------

def slot_fields(package):
    text = open(package).read()
    match = re.search(r"typedef\s+struct\s+packed\s*\{([^{}]*)\}\s*config_slot_t\s*;", text)
    if not match:
        raise CheckError("config_slot_t not found in %s" % package)
    fields = []
    for line in match.group(1).strip().split(";"):
        line = line.strip()
        if not line:
            continue
        field = re.match(r"logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", line)
        if not field:
            raise CheckError("unread field of config_slot_t: %s" % line)
        width = int(field.group(1)) - int(field.group(2)) + 1 if field.group(1) else 1
        fields.append((field.group(3), width))
    positions = {}
    low = sum(width for _, width in fields)
    for name, width in fields:
        low -= width
        positions[name] = (low, width)
    return positions


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def register_named(instances, prefix):
    found = [name for name in instances if name.startswith(prefix)
             and re.match(re.escape(prefix) + r"(\$|$)", name)]
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--candidates", type=int, required=True)
    parser.add_argument("--macros", nargs="*", default=[],
                        help="macro cells, whose outputs no cone may reach")
    args = parser.parse_args()

    failures = []
    instances, assigns = read_netlist(args.netlist)
    print("netlist: %d instances" % len(instances))

    # R9 slot registers that a control write is recognised by
    positions = slot_fields(args.package)
    wanted_bits = {"write": range(positions["write"][1]),
                   "table_number": range(positions["table_number"][1]),
                   "data": [CONTROL_DATA_BIT]}
    for field, bits in wanted_bits.items():
        low = positions[field][0]
        for bit in bits:
            prefix = "%s.config_out[%d]" % (R9_SLOT, low + bit)
            if register_named(instances, prefix) is None:
                failures.append("no R9 register for %s bit %d (%s)" % (field, bit, prefix))
            else:
                print("R9 register: %s bit %d" % (field, bit))
    valid_register = register_named(instances, "%s.config_valid" % R9_SLOT)
    if valid_register is None:
        failures.append("no R9 configuration valid register")

    # Named match nets for the ECO's gates
    nets = set()
    for _, pins in instances.values():
        nets.update(net for net in pins.values() if net)
    for candidate in range(args.candidates):
        if "match[%d]" % candidate not in nets:
            failures.append("no net match[%d]" % candidate)
    print("match nets: %d of %d named" % (sum(1 for candidate in range(args.candidates)
                                               if "match[%d]" % candidate in nets),
                                          args.candidates))

    # C10 gate enable over its whole cone
    gates = [name for name in instances if name.startswith(C10_GATE)]
    if len(gates) != 1:
        raise CheckError("expected one C10 gate cell, found %d" % len(gates))
    gate_cell, gate_pins = instances[gates[0]]
    cells = read_liberty(args.liberty, {cell for cell, _ in instances.values()}, args.macros)
    enable_pins = [pin for pin, (direction, _) in cells[gate_cell][0].items()
                   if direction == "input" and pin.startswith("EN")]
    if len(enable_pins) != 1:
        raise CheckError("cannot tell the enable pin of %s" % gate_cell)
    enable = gate_pins[enable_pins[0]]
    drivers = drivers_of(instances, cells)
    starts = sorted(cone_starts(enable, instances, cells, drivers, assigns))
    if len(starts) > MAX_CONE_INPUTS:
        raise CheckError("enable cone starts from %d nets" % len(starts))

    roles = {}
    for net in starts:
        if net not in drivers:
            raise CheckError("enable cone starts at an undriven net or port %s" % net)
        name, pin = drivers[net]
        inverted = pin.startswith("QN")
        if name == valid_register:
            roles[net] = ("config_valid", inverted)
        elif RESET_LEAF.match(name):
            roles[net] = ("released", inverted)
        else:
            roles[net] = (name, inverted)
        print("enable cone starts at %s.%s" % (name, pin))
    role_names = {role for role, _ in roles.values()}
    for needed in ("config_valid", "released"):
        if needed not in role_names:
            failures.append("the C10 gate enable does not depend on %s" % needed)

    if not failures:
        states = sorted({role for role, _ in roles.values()})
        open_when_needed = True
        for values in itertools.product((False, True), repeat=len(states)):
            state = dict(zip(states, values))
            start_values = {net: state[role] != inverted for net, (role, inverted) in roles.items()}
            opened = evaluate(enable, instances, cells, drivers, assigns, start_values, {})
            if (state["config_valid"] or not state["released"]) and not opened:
                open_when_needed = False
                failures.append("C10 gate closed with %s" % ", ".join(
                    "%s=%d" % (role, value) for role, value in sorted(state.items())))
                break
        if open_when_needed:
            print("C10 gate enable is high for every configuration slot and in reset "
                  "(%d register states)" % (1 << len(states)))

    for failure in failures:
        print("FAIL", failure)
    print("ECO PROVISIONS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("ERROR", error)
        print("ECO PROVISIONS FAIL")
        sys.exit(1)
