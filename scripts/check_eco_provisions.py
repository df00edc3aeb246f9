#!/usr/bin/env python3
# ==========================================================================
# check_eco_provisions.py : fragment-rule ECO needs in the base
# ==========================================================================
"""Hold a gate-level netlist of the base to what the fragment-rule ECO needs.

The ECO's flop sits on the C10 clock leaf and is written by a control write
as its slot passes from R9 to C10.  So the netlist must hold the R9 slot's
valid, write, table number and data bit 3 registers, the C10 gate's enable
must be high whenever the R9 slot holds a configuration packet or reset is
asserted, and every candidate's match must be a named net for the ECO gate.
The enable is evaluated over every value of the registers that its cone
starts from, with the cell functions read from Liberty.

Given the layout, the spare set and the scan chains, the spare cells of the
change are counted, held free, and measured against the places where the
change will need them.
"""

import argparse
import collections
import gzip
import itertools
import re
import sys

import defread

C10_GATE = "u_priority.u_c10_gate"
R9_SLOT = "u_slot_r9"
RESET_LEAF = re.compile(r"^u_reset_tree\.leaf\[\d+\]")
CONTROL_DATA_BIT = 3
MAX_CONE_INPUTS = 12

C10_FIELD = "u_slot_c10.config_out[3]"
SCAN_ENABLE = "scan_en"
SPARE = re.compile(r"^spare_((decode|match)(\d+)|c10)_([a-z0-9_]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_tie_(decode\d+|match\d+|c10)_(\d+)$")
SPARE_MARGIN = 1.5
MIN_SPARE_FLOPS = 2
MAX_TRACE_DEPTH = 64

# Distance bounds in um, Manhattan
FLOP_BOUND = 20.0
DISTANCE_BOUNDS = {"match": 5.0, "decode": 10.0, "c10": 10.0}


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
# Spare set, scan chains and layout
# --------------------------------------------------------------------------

SpareRow = collections.namedtuple("SpareRow", "kind type master need spares")


def read_spare_set(path):
    """Rows of the spare set and the anchor registers of each decode cluster."""
    rows = {}
    anchors = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "anchor" and len(words) > 2:
                anchors[words[1]] = words[2:]
                continue
            try:
                row = SpareRow(words[0], words[1], words[2], float(words[3]), int(words[4]))
            except (IndexError, ValueError):
                row = None
            if row is None or len(words) != 5 or row.kind not in DISTANCE_BOUNDS \
                    or (row.kind, row.type) in rows:
                raise CheckError("unread line %d of %s: %s" % (number, path, line.strip()[:80]))
            rows[(row.kind, row.type)] = row
    if not rows:
        raise CheckError("%s lists no spares" % path)
    return rows, anchors


def read_scan_chains(path):
    """Chain of every flop that a scan chain report lists."""
    chain_of = {}
    counts = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.match(r"chain (\S+): (\d+) flops,", line)
            flop = re.match(r"\s+(\S+)\s*$", line)
            if header:
                chain = header.group(1)
                counts[chain] = [int(header.group(2)), 0]
            elif flop and chain is not None:
                chain_of[flop.group(1).replace("\\", "")] = chain
                counts[chain][1] += 1
            else:
                raise CheckError("unread line %d of %s: %s" % (number, path, line.strip()[:80]))
    for chain, (stated, listed) in counts.items():
        if stated != listed:
            raise CheckError("chain %s of %s states %d flops and lists %d" % (chain, path, stated, listed))
    if not chain_of:
        raise CheckError("no scan chains in %s" % path)
    return chain_of


def read_layout(path):
    """DEF, with its stated component and net counts held to what was read."""
    layout = defread.read_def(path)
    opener = gzip.open if path.endswith(".gz") else open
    stated = {}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"(COMPONENTS|NETS)\s+(\d+)\s*;", line)
            if match:
                stated[match.group(1)] = int(match.group(2))
    for section, count in (("COMPONENTS", len(layout.components)), ("NETS", len(layout.nets))):
        if stated.get(section) != count:
            raise CheckError("%s states %s %s, and %d were read" % (path, section, stated.get(section), count))
    return layout


# --------------------------------------------------------------------------
# Places and cell kinds
# --------------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def middle(points):
    return (sum(point[0] for point in points) / len(points),
            sum(point[1] for point in points) / len(points))


def place_of(layout, name):
    component = layout.components.get(name)
    if component is None or component.status not in ("PLACED", "FIXED"):
        return None
    return (component.x, component.y)


def pins_of(cells, cell, direction):
    return [pin for pin, (pin_direction, _) in cells[cell][0].items() if pin_direction == direction]


def single_stage(cells, cell):
    """('buffer' or 'inverter', input pin) for a cell that passes or inverts one input."""
    if cell not in cells or cells[cell][1]:
        return None
    inputs = pins_of(cells, cell, "input")
    outputs = pins_of(cells, cell, "output")
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cells[cell][0][outputs[0]][1] or "")
    if function == inputs[0]:
        return "buffer", inputs[0]
    if function == "!" + inputs[0]:
        return "inverter", inputs[0]
    return None


def ties_low(cells, cell, pin):
    return cell in cells and re.sub(r"[\s\"]", "", cells[cell][0].get(pin, (None, ""))[1] or "") == "0"


def trace_back(net, instances, cells, drivers, assigns, kinds):
    """Driver that net is reached from through cells of the given kinds.

    Returns the driver as (instance, pin), or None for a port or undriven
    net, with the last net and the cells passed on the way.
    """
    passed = []
    for _ in range(MAX_TRACE_DEPTH):
        net = assigns.get(net, net)
        if net not in drivers:
            return None, net, passed
        name, pin = drivers[net]
        cell, pins = instances[name]
        stage = single_stage(cells, cell)
        if stage is None or stage[0] not in kinds:
            return (name, pin), net, passed
        passed.append((name, stage[0]))
        net = pins.get(stage[1])
        if not net:
            return None, None, passed
    raise CheckError("trace back from %s passes more than %d cells" % (net, MAX_TRACE_DEPTH))


def some(names, limit=4):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (" and %d more" % (len(names) - limit) if len(names) > limit else "")


def verdict(item, failures, figures):
    print("%s %s: %s" % ("FAIL" if failures else "PASS", item, figures))
    return ["%s: %s" % (item, failure) for failure in failures]


# --------------------------------------------------------------------------
# Spare checks
# --------------------------------------------------------------------------

def read_listed(path):
    """Spare distances over their bound that are listed as misses, each
    with the most it may reach: KIND TYPE CLUSTER MOST_UM REASON..."""
    listed = {}
    if not path:
        return listed
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 5:
            raise CheckError("%s:%d: expected kind, type, cluster, most um and a reason" % (path, number))
        try:
            listed[tuple(words[:3])] = float(words[3])
        except ValueError:
            raise CheckError("%s:%d: '%s' is not a distance" % (path, number, words[3]))
    return listed


def check_spares(args, instances, assigns, cells, drivers):
    rows, anchors = read_spare_set(args.spare_set)
    listed = read_listed(args.listed_misses)
    used = set()
    misses = []
    chain_of = read_scan_chains(args.scan_chains)
    layout = read_layout(args.layout)
    print("layout: %d components, %d nets; spare set: %d rows, %d anchor lines; "
          "scan chains: %d flops" % (len(layout.components), len(layout.nets), len(rows),
                                     len(anchors), len(chain_of)))
    failures = []

    net_of_pin = {}
    for net, connections in layout.nets.items():
        for name, pin in connections:
            net_of_pin[(name, pin)] = net

    clusters = {"decode": ["decode%d" % index for index in range(args.candidates)],
                "match": ["match%d" % index for index in range(args.candidates)],
                "c10": ["c10"]}

    # Spares by row
    members = collections.defaultdict(list)
    unfit = []
    ties = []
    spare_of = {}
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        if SPARE_TIE.match(name):
            ties.append(name)
            continue
        match = SPARE.match(name)
        if match:
            cluster, kind, spare_type = match.group(1), match.group(2) or "c10", match.group(4)
            if (kind, spare_type) in rows and cluster in clusters[kind]:
                members[(kind, spare_type)].append(name)
                spare_of[name] = (kind, cluster, spare_type)
                continue
        unfit.append(name)

    # Liberty of the cells that the spare checks meet
    touched = {net_of_pin[key] for key in net_of_pin if key[0] in spare_of}
    touched |= {net for net in layout.nets if re.match(r"^match\[\d+\]$", net)}
    masters = {row.master for row in rows.values()}
    masters |= {layout.components[name].master for net in touched
                for name, _ in layout.nets[net] if name in layout.components}
    missing = {master for master in masters if master not in cells and master not in args.macros}
    if missing:
        cells.update(read_liberty(args.liberty, missing, args.macros))

    # 1. Spare count by type
    problems = []
    if not spare_of and not unfit:
        problems.append("the layout has no spare cells")
    if unfit:
        problems.append("%d spare instances fit no row of the spare set: %s" % (len(unfit), some(unfit)))
    absent = [name for name in list(spare_of) + ties if name not in instances]
    if absent:
        problems.append("%d spares of the layout are not in the netlist: %s" % (len(absent), some(absent)))
    unlisted = [name for name in instances if name.startswith("spare_") and name not in layout.components]
    if unlisted:
        problems.append("%d spares of the netlist are not in the layout: %s" % (len(unlisted), some(unlisted)))
    unplaced = [name for name in list(spare_of) + ties if place_of(layout, name) is None]
    if unplaced:
        problems.append("%d spares are not placed: %s" % (len(unplaced), some(unplaced)))
    print("%-20s %-22s %8s %7s %6s" % ("type", "master", "need", "spares", "ratio"))
    lowest = None
    for key, row in rows.items():
        names = members[key]
        wrong = [name for name in names if layout.components[name].master != row.master]
        if wrong:
            problems.append("%d %s %s spares are not %s: %s" % (len(wrong), row.kind, row.type,
                                                                 row.master, some(wrong)))
        per_cluster = collections.Counter(spare_of[name][1] for name in names if name not in wrong)
        need = row.need * len(clusters[row.kind])
        total = sum(per_cluster.values())
        ratio = total / need if need else float("inf")
        lowest = ratio if lowest is None else min(lowest, ratio)
        print("%-20s %-22s %8.2f %7d %6.2f" % ("%s %s" % key, row.master, need, total, ratio))
        short = [cluster for cluster in clusters[row.kind] if per_cluster[cluster] < row.spares]
        shortfalls = []
        if total * 2 < 3 * need:
            shortfalls.append("%d spares for a need of %.2f, under %.1f times" % (total, need, SPARE_MARGIN))
        if short:
            shortfalls.append("%d clusters hold fewer than %d (%s)" % (
                len(short), row.spares, some("%s has %d" % (cluster, per_cluster[cluster])
                                             for cluster in short)))
        if shortfalls:
            problems.append("%s %s: %s" % (row.kind, row.type, ", ".join(shortfalls)))
    failures += verdict("spare count", problems, "%d spares and %d tie cells in %d clusters, "
                        "fewest %.2f times the need" % (len(spare_of), len(ties),
                        len({cluster for _, cluster, _ in spare_of.values()}), lowest or 0.0))

    # 2. Free spare gates
    problems = []
    gates = [name for name in spare_of if not cells[rows[spare_of[name][0::2]].master][1]]
    free = set()
    tie_nets = set()
    for name in sorted(gates):
        master = layout.components[name].master
        if master not in cells:
            problems.append("%s: no Liberty for %s" % (name, master))
            continue
        reasons = []
        for pin in pins_of(cells, master, "input"):
            net = net_of_pin.get((name, pin))
            if net is None:
                reasons.append("%s floats" % pin)
                continue
            sources = []
            for other, other_pin in layout.nets[net]:
                component = layout.components.get(other)
                if other == "PIN" or component is None or component.master not in cells:
                    sources.append((other, other_pin, None))
                elif cells[component.master][0].get(other_pin, (None, None))[0] != "input":
                    sources.append((other, other_pin, component.master))
            if len(sources) == 1 and SPARE_TIE.match(sources[0][0]) \
                    and ties_low(cells, sources[0][2], sources[0][1]):
                tie_nets.add(net)
            else:
                reasons.append("%s on %s" % (pin, net))
        for pin in pins_of(cells, master, "output"):
            if (name, pin) in net_of_pin:
                reasons.append("%s drives %s" % (pin, net_of_pin[(name, pin)]))
        if reasons:
            problems.append("%s is not free (%s)" % (name, ", ".join(reasons)))
        else:
            free.add(name)
    if not gates:
        problems.append("no spare gates")
    failures += verdict("free spares", problems[:12] + (
        ["and %d more not free" % (len(problems) - 12)] if len(problems) > 12 else []),
        "%d of %d spare gates free, inputs on %d tie nets" % (len(free), len(gates), len(tie_nets)))

    # 3. Spare flops on the C10 gate's clock
    problems = []
    flops = sorted(name for name in spare_of if name not in gates)
    field_register = register_named(layout.components, C10_FIELD)
    field_place = place_of(layout, field_register) if field_register else None
    if field_place is None:
        problems.append("no placed register %s in the layout" % C10_FIELD)
    gate = [name for name in instances if name.startswith(C10_GATE)]
    gate_output = None
    if len(gate) == 1:
        outputs = pins_of(cells, instances[gate[0]][0], "output")
        if len(outputs) == 1:
            gate_output = (gate[0], outputs[0])
    if gate_output is None:
        problems.append("no C10 gate with one output in the netlist")
    good_flops = set()
    for name in flops:
        if name not in instances:
            problems.append("%s is not in the netlist" % name)
            continue
        cell, pins = instances[name]
        reasons = []
        driver, _, passed = trace_back(pins.get("CLK"), instances, cells, drivers, assigns,
                                       ("buffer", "inverter"))
        inverters = sum(1 for _, kind in passed if kind == "inverter")
        if gate_output is None or driver != gate_output:
            reasons.append("CLK is reached from %s, not the C10 gate" % (
                "%s.%s" % driver if driver else "a port or nothing"))
        elif inverters % 2:
            reasons.append("CLK is the inverted C10 clock")
        data = drivers.get(assigns.get(pins.get("D"), pins.get("D")))
        if data is None or not ties_low(cells, instances[data[0]][0], data[1]):
            reasons.append("D is not tied low")
        # The repair step buffers scan_en with inverter pairs as well as
        # buffers, so both are passed and only the polarity is held.
        enable_driver, enable_root, enable_stages = trace_back(pins.get("SE"), instances, cells, drivers,
                                                               assigns, ("buffer", "inverter"))
        enable_inverters = sum(1 for _, kind in enable_stages if kind == "inverter")
        if enable_driver is not None or enable_root != SCAN_ENABLE:
            reasons.append("SE is not reached from %s" % SCAN_ENABLE)
        elif enable_inverters % 2:
            reasons.append("SE is the inverted %s" % SCAN_ENABLE)
        if name not in chain_of:
            reasons.append("in no scan chain")
        differ = [pin for pin in ("CLK", "D", "SE") if net_of_pin.get((name, pin)) != pins.get(pin)]
        if differ:
            reasons.append("the layout has %s on other nets than the netlist" % "/".join(differ))
        here = place_of(layout, name)
        span = distance(here, field_place) if here and field_place else None
        if span is None:
            reasons.append("no place")
        elif span > FLOP_BOUND:
            reasons.append("%.2f um from %s" % (span, C10_FIELD))
        source = "nothing"
        if driver:
            source = "the C10 gate" if driver == gate_output else "%s.%s" % driver
        print("  %-18s CLK on %s (%d buffers, %d inverters from %s), D from %s, SE %d stages from %s, "
              "chain %s, %s" % (name, pins.get("CLK"), len(passed) - inverters, inverters, source,
                                data[0] if data else "nothing", len(enable_stages), enable_root,
                                chain_of.get(name, "none"),
                                "unplaced" if span is None else "%.2f um from %s" % (span, C10_FIELD)))
        if reasons:
            problems.append("%s: %s" % (name, ", ".join(reasons)))
        else:
            good_flops.add(name)
    if len(good_flops) < MIN_SPARE_FLOPS:
        problems.append("%d spare flops ready on the C10 clock, %d needed" % (len(good_flops), MIN_SPARE_FLOPS))
    failures += verdict("spare flops", problems, "%d of %d on the C10 gate's leaf with D tied low, SE on %s, "
                        "in a chain and within %.0f um of %s" % (len(good_flops), len(flops), SCAN_ENABLE,
                                                                 FLOP_BOUND, C10_FIELD))

    # 4. Distances to the nearest free spare
    problems = []
    free |= good_flops
    free_places = collections.defaultdict(list)
    for name in free:
        kind, _, spare_type = spare_of[name]
        free_places[(kind, spare_type)].append(place_of(layout, name))

    def nearest(point, key):
        places = [spot for spot in free_places[key] if spot is not None]
        return min(distance(point, spot) for spot in places) if places else None

    origins = {}
    for index in range(args.candidates):
        net = "match[%d]" % index
        loads = []
        for name, pin in layout.nets.get(net, []):
            component = layout.components.get(name)
            if name.startswith("spare_") or component is None:
                continue
            direction = cells.get(component.master, ({}, False))[0].get(pin, (None, None))[0]
            if direction is None:
                problems.append("%s: pin %s.%s of unknown direction" % (net, name, pin))
            elif direction == "input":
                loads.append(place_of(layout, name))
        if not loads:
            problems.append("%s has no loads in the layout" % net)
        elif None in loads:
            problems.append("%s has an unplaced load" % net)
        else:
            origins[("match", "match%d" % index)] = middle(loads)
    for cluster in clusters["decode"]:
        registers = anchors.get(cluster, [])
        spots = [place_of(layout, name) for name in registers]
        if not registers or None in spots:
            problems.append("%s: %s" % (cluster, "no anchor line" if not registers else "anchor register %s "
                            "not placed in the layout" % registers[spots.index(None)]))
        else:
            origins[("decode", cluster)] = middle(spots)
    if field_place is not None:
        origins[("c10", "c10")] = field_place

    worst = {}
    information = {}
    for kind in ("match", "decode", "c10"):
        keys = [key for key in rows if key[0] == kind]
        extra = [key for key in rows if key[0] == "decode"] if kind == "match" else []
        print("%-10s %s" % ("from " + kind, " ".join("%12s" % spare_type for _, spare_type in keys)) +
              ("   nearest decode spares, for information:" if extra else ""))
        if extra:
            print("%-10s %s   %s" % ("", " " * (13 * len(keys) - 1),
                                     " ".join("%7s" % spare_type for _, spare_type in extra)))
        for cluster in clusters[kind]:
            point = origins.get((kind, cluster))
            if point is None:
                continue
            spans = [nearest(point, key) for key in keys]
            extra_spans = [nearest(point, key) for key in extra]
            for key, span in zip(keys, spans):
                if span is not None and (key not in worst or span > worst[key][0]):
                    worst[key] = (span, cluster)
            for key, span in zip(extra, extra_spans):
                if span is not None and (key not in information or span > information[key][0]):
                    information[key] = (span, cluster)
            print("%-10s %s%s" % (cluster, " ".join("%12s" % ("none" if span is None else "%.2f" % span)
                                                   for span in spans),
                                  ("   " + " ".join("%7s" % ("none" if span is None else "%.2f" % span)
                                                    for span in extra_spans)) if extra else ""))
    for key in rows:
        bound = DISTANCE_BOUNDS[key[0]]
        if key not in worst:
            print("  %-20s worst   none          bound %4.1f um" % ("%s %s" % key, bound))
            problems.append("%s %s: no free spare" % key)
            continue
        span, cluster = worst[key]
        print("  %-20s worst %6.2f um %-9s bound %4.1f um" % ("%s %s" % key, span, "(%s)" % cluster, bound))
        ceiling = listed.get(key + (cluster,))
        if span > bound and ceiling is not None and span <= ceiling:
            used.add(key + (cluster,))
            misses.append("%s %s %.2f um from %s" % (key + (span, cluster)))
            print("  %-20s listed miss: %.2f um from %s, over %.1f um, at most %.1f um listed" % (
                "%s %s" % key, span, cluster, bound, ceiling))
        elif span > bound:
            problems.append("%s %s: %.2f um from %s, over %.1f um" % (key + (span, cluster, bound)))
    for entry in sorted(set(listed) - used):
        problems.append("listed miss %s %s of %s no longer occurs as listed" % entry)
    for key, (span, cluster) in information.items():
        print("  %-20s worst %6.2f um %-9s from a match net's loads, for information" % (
            "%s %s" % key, span, "(%s)" % cluster))
    failures += verdict("spare distances", problems, "%d origins, bounds %s%s" % (
        len(origins), ", ".join("%s %.0f um" % item for item in DISTANCE_BOUNDS.items()),
        "; listed misses: " + ", ".join(misses) if misses else ""))
    return failures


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
    parser.add_argument("--def", dest="layout", help="placed or routed layout")
    parser.add_argument("--spare-set")
    parser.add_argument("--scan-chains")
    parser.add_argument("--listed-misses", help="spare distances listed as misses, with their reasons")
    args = parser.parse_args()
    spare_options = [args.layout, args.spare_set, args.scan_chains]
    if any(spare_options) and not all(spare_options):
        parser.error("the spare checks need --def, --spare-set and --scan-chains together")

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

    # Spare cells of the change
    if args.layout:
        failures += check_spares(args, instances, assigns, cells, drivers)

    for failure in failures:
        print("FAIL", failure)
    print("ECO PROVISIONS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("ERROR", error)
        print("ECO PROVISIONS FAIL")
        sys.exit(1)
