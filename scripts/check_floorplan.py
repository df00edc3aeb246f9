#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==========================================================================
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Each check prints PASS or FAIL with its figure; the last line counts them.
A file that cannot be read, or a section that is missing, is a failure.
"""

import argparse
import re
import sys
from collections import defaultdict

from defread import read_def, read_lef

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

ASPECT = (1.45, 1.55)             # core width over height, 3:2 east-west
UTILIZATION = (48.0, 53.0)        # percent, cells, taps and macros over the core
TRIE_MASTER = "fakeram_256x64"
RULE_MASTER = "fakeram7_64x256"
MACRO_COUNT = {TRIE_MASTER: 7, RULE_MASTER: 6}
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")
EDGE_TOLERANCE = 0.5              # um between a pin and its die edge
CENTRE_SHARE = 1.0 / 3.0          # clk and rst_n within the middle third
MIN_HALO = 1.0                    # um
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYER = "M5"
STRAP_PITCH = 5.4                 # um per net
BAND_PITCH = 10.8                 # um per net, over the band between the rule columns
PITCH_TOLERANCE = 0.01            # um

# Macro roles by instance name, with the orientation that faces their pins
# to the logic they serve.
ROLES = [
    ("source trie", r"^u_source_trie\.", "N"),
    ("destination trie", r"^u_destination_trie\.", "FN"),
    ("rule", r"^u_rule_array\.", None),
    ("action", r"^u_action\.", "N"),
]
COLUMN_ORDER = ["source trie", "destination trie", "west rule", "east rule", "action"]

# Where the trie SRAMs are of another master than the action SRAM, each level
# has a sub-column of its own, the source SRAM above the destination SRAM.
# Levels 1 and 2 face the channel between them, and level 3 faces the
# destination channel.
TRIE_LEVELS = 3
LEVEL_ROLES = [
    ("trie level 1", r"^u_(source|destination)_trie\.g_level\[0\]\.", "FN"),
    ("trie level 2", r"^u_(source|destination)_trie\.g_level\[1\]\.", "N"),
    ("trie level 3", r"^u_(source|destination)_trie\.g_level\[2\]\.", "FN"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def footprint(component, lef):
    macro = lef[component.master]
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_outline(report, design):
    x0, y0, x1, y1 = design.core()
    ratio = (x1 - x0) / (y1 - y0)
    report.item("outline_aspect", ASPECT[0] <= ratio <= ASPECT[1],
                f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, ratio {ratio:.3f} (3:2 is 1.500)")
    return (x0, y0, x1, y1)


def check_utilization(report, design, lef, core):
    area = 0.0
    missing = set()
    for component in design.components.values():
        macro = lef.get(component.master)
        if macro is None:
            missing.add(component.master)
            continue
        if "SPACER" in macro.cls or "FILL" in component.master.upper() or "DECAP" in component.master.upper():
            continue
        area += macro.width * macro.height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * area / core_area
    ok = not missing and UTILIZATION[0] <= percent <= UTILIZATION[1]
    detail = f"{percent:.1f}% of {core_area:.0f} um2 (target 50%, accepted {UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f})"
    if missing:
        detail += f"; masters without LEF: {sorted(missing)[:5]}"
    report.item("utilization", ok, detail)


def macros_of(design, lef):
    return {name: c for name, c in design.components.items()
            if c.master in MACRO_COUNT}


def check_macros(report, design, lef):
    macros = macros_of(design, lef)
    counts = defaultdict(int)
    for component in macros.values():
        counts[component.master] += 1
    report.item("macro_count", dict(counts) == MACRO_COUNT,
                ", ".join(f"{master} {counts[master]} of {want}" for master, want in MACRO_COUNT.items()))

    # A rule SRAM stacked with the action SRAM in its column serves
    # comparators of its own beside the column, not the band.
    action_spans = [footprint(c, lef)[0::2] for name, c in macros.items() if re.search(ROLES[-1][1], name)]
    stacked_rules = {name for name, c in macros.items() if c.master == RULE_MASTER
                     and any(footprint(c, lef)[0] < right - 1e-6 and left < footprint(c, lef)[2] - 1e-6
                             for left, right in action_spans)}

    # Orientation by role. Rule SRAMs west of the band face east (FN, or S
    # flipped north to south), those east of it face west (N, or FS).
    rule_x = sorted(c.x for name, c in macros.items() if c.master == RULE_MASTER and name not in stacked_rules)
    band_x = (rule_x[0] + rule_x[-1]) / 2 if rule_x else 0.0
    wrong = []
    faces = []
    columns = defaultdict(list)
    for name, component in sorted(macros.items()):
        role = None
        want = None
        for label, pattern, orient in ROLES:
            if re.search(pattern, name):
                role, want = label, orient
                break
        if role is None:
            wrong.append(f"{name}: no role")
            continue
        if role == "rule" and name in stacked_rules:
            # Its pins face the side that holds the loads of its read pins.
            side = read_side(design, lef, component)
            if side is None:
                wrong.append(f"{name}: no placed load on its read pins")
                continue
            role = "action"
            want = ("N", "FS") if side == "west" else ("FN", "S")
            faces.append(f"{name} in the action column faces {side} to its read loads")
        elif role == "rule":
            role = "west rule" if component.x < band_x else "east rule"
            want = ("FN", "S") if role == "west rule" else ("N", "FS")
        columns[role].append(component)
        wants = want if isinstance(want, tuple) else (want,)
        if component.orient not in wants:
            wrong.append(f"{name}: {component.orient}, wants {' or '.join(wants)}")
        if component.status != "FIXED":
            wrong.append(f"{name}: {component.status or 'unplaced'}")
    report.item("macro_orientation", not wrong,
                "; ".join(["pins toward their logic by column, all fixed"] + faces) if not wrong
                else "; ".join(wrong[:6]))

    # Column order west to east.
    spans = []
    for role in COLUMN_ORDER:
        members = columns.get(role, [])
        if not members:
            spans.append((role, None))
            continue
        boxes = [footprint(c, lef) for c in members]
        spans.append((role, (min(b[0] for b in boxes), max(b[2] for b in boxes))))
    ok = all(span is not None for _, span in spans)
    if ok:
        for (_, left), (_, right) in zip(spans, spans[1:]):
            if left[1] > right[0] + 1e-6:
                ok = False
    report.item("macro_columns", ok,
                " < ".join(f"{role} {span[0]:.1f}" if span else f"{role} missing" for role, span in spans))

    if COLUMN_ORDER[0] == LEVEL_ROLES[0][0]:
        check_trie_stacks(report, lef, columns)

    # Overlap between macros.
    boxes = [(name, footprint(c, lef)) for name, c in macros.items()]
    clashes = [(a, b) for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlaps(box_a, box_b)]
    report.item("macro_overlap", not clashes, "none" if not clashes else f"{clashes[:3]}")
    return macros, columns


def check_trie_stacks(report, lef, columns):
    """Each level's sub-column holds its source SRAM above its destination
    SRAM, in one line."""
    wrong = []
    for role, _, _ in LEVEL_ROLES:
        members = sorted(columns.get(role, []), key=lambda c: c.y)
        names = [c.name.split(".")[0] for c in members]
        if names != ["u_destination_trie", "u_source_trie"]:
            wrong.append(f"{role}: {', '.join(names) or 'empty'} from south to north")
            continue
        low, high = (footprint(c, lef) for c in members)
        if abs(low[0] - high[0]) > 1e-6 or abs(low[2] - high[2]) > 1e-6:
            wrong.append(f"{role}: x {low[0]:.3f} below, {high[0]:.3f} above")
    report.item("trie_stacks", not wrong,
                f"{TRIE_LEVELS} sub-columns in walk order, each source above destination in one line" if not wrong
                else "; ".join(wrong[:3]))


def read_side(design, lef, component):
    """West or east: where the cells on a rule SRAM's read pins lie, by their
    mean centre against the macro's centre, or None without such cells."""
    body = footprint(component, lef)
    centre = (body[0] + body[2]) / 2
    loads = []
    for net, connections in design.nets.items():
        if not any(inst == component.name and pin.startswith("rd_out") for inst, pin in connections):
            continue
        for inst, pin in connections:
            other = design.components.get(inst)
            if inst == component.name or other is None or other.master not in lef:
                continue
            box = footprint(other, lef)
            loads.append((box[0] + box[2]) / 2)
    if not loads:
        return None
    return "west" if sum(loads) / len(loads) < centre else "east"


def check_keepouts(report, design, lef, macros, columns):
    # Halos are soft blockages around each macro.
    soft = [box for kind, box in design.blockages if kind == "SOFT"]
    missing = []
    for name, component in macros.items():
        body = footprint(component, lef)
        grown = (body[0] - MIN_HALO, body[1] - MIN_HALO, body[2] + MIN_HALO, body[3] + MIN_HALO)
        if not any(covers(box, grown) for box in soft):
            missing.append(name)
    report.item("macro_halos", not missing,
                f"{len(macros) - len(missing)} of {len(macros)} macros have a soft keep-out of {MIN_HALO} um or more"
                + ("" if not missing else f"; missing: {missing[:4]}"))

    # Every gap between macros stacked in one column is blocked.
    gaps = []
    for role, members in columns.items():
        stacked = sorted(members, key=lambda c: c.y)
        for lower, upper in zip(stacked, stacked[1:]):
            low = footprint(lower, lef)
            high = footprint(upper, lef)
            if high[1] <= low[3]:
                continue
            gap = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
            gaps.append((role, gap))
    open_gaps = [(role, gap) for role, gap in gaps
                 if not any(box[0] <= gap[0] + 1e-6 and box[2] >= gap[2] - 1e-6
                            and box[1] <= gap[1] + 1e-6 and box[3] >= gap[3] - 1e-6 for box in soft)]
    report.item("channel_blockages", bool(gaps) and not open_gaps,
                f"{len(gaps) - len(open_gaps)} of {len(gaps)} gaps between stacked SRAMs blocked")

    # No standard cell on a macro.
    bodies = [footprint(c, lef) for c in macros.values()]
    on_macro = 0
    for component in design.components.values():
        if component.master in MACRO_COUNT or component.master not in lef:
            continue
        box = footprint(component, lef)
        if any(overlaps(box, body) for body in bodies):
            on_macro += 1
    report.item("cells_off_macros", on_macro == 0, f"{on_macro} standard cells overlap a macro")


def check_pins(report, design):
    x0, y0, x1, y1 = design.die
    signal = {name: pin for name, pin in design.pins.items() if pin.direction and name not in ("VDD", "VSS")}
    unplaced = [name for name, pin in signal.items() if not pin.placed]
    report.item("pins_placed", bool(signal) and not unplaced,
                f"{len(signal) - len(unplaced)} of {len(signal)} signal pins placed")

    def side(pin):
        if abs(pin.x - x0) <= EDGE_TOLERANCE:
            return "west"
        if abs(pin.x - x1) <= EDGE_TOLERANCE:
            return "east"
        if abs(pin.y - y0) <= EDGE_TOLERANCE:
            return "south"
        if abs(pin.y - y1) <= EDGE_TOLERANCE:
            return "north"
        return "inside"

    for prefix, want in (("key_", "west"), ("res_", "east"), ("scan_", "south")):
        group = [pin for name, pin in signal.items() if name.startswith(prefix)]
        wrong = [pin.name for pin in group if side(pin) != want]
        report.item(f"pins_{prefix.rstrip('_')}", bool(group) and not wrong,
                    f"{len(group) - len(wrong)} of {len(group)} on the {want} edge"
                    + ("" if not wrong else f"; off: {wrong[:4]}"))

    middle = ((x0 + x1) / 2 - (x1 - x0) * CENTRE_SHARE / 2, (x0 + x1) / 2 + (x1 - x0) * CENTRE_SHARE / 2)
    wrong = []
    for name in ("clk", "rst_n"):
        pin = signal.get(name)
        if pin is None or side(pin) != "south" or not middle[0] <= pin.x <= middle[1]:
            wrong.append(name)
    report.item("pins_clock_reset", not wrong,
                "clk and rst_n at the south centre" if not wrong else f"off: {wrong}")


def check_layers(report, design, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.item("routing_layers", (low, high) == SIGNAL_LAYERS,
                f"signals on {low} to {high} (target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    above = sorted({layer for layers in design.net_layers.values() for layer in layers if layer in SUPPLY_LAYERS})
    report.item("supply_only_layers", not above and set(SUPPLY_LAYERS) <= design.special_layers,
                f"supply wiring on {sorted(design.special_layers & set(SUPPLY_LAYERS))}, signal wiring there: {above or 'none'}")


def check_straps(report, design, lef, core, columns):
    unread = [f"{net}: {text}" for net, layer, text in design.special_unread if layer in (STRAP_LAYER, None)]
    straps = {}
    for net in SUPPLY_NETS:
        boxes = design.special_shapes.get((net, STRAP_LAYER), [])
        straps[net] = sorted({round((box[0] + box[2]) / 2, 3) for box in boxes if box[3] - box[1] > box[2] - box[0]})
    counts = " and ".join(f"{net} {len(xs)}" for net, xs in straps.items()) + f" {STRAP_LAYER} straps"

    west = [footprint(c, lef) for c in columns.get("west rule", [])]
    east = [footprint(c, lef) for c in columns.get("east rule", [])]
    band = (max(box[2] for box in west), min(box[0] for box in east)) if west and east else None
    if unread:
        report.item("m5_strap_pitch", False, f"{counts}; unread {STRAP_LAYER} wiring: {unread[:2]}")
        return
    if not all(straps.values()):
        report.item("m5_strap_pitch", False, f"{counts}; a supply net without straps")
        return
    if band is None or band[0] >= band[1]:
        report.item("m5_strap_pitch", False, f"{counts}; no band between facing rule columns")
        return

    # The grid steps out from the core's west edge, so a wide step can begin
    # or end up to one fine pitch beyond the band.
    reach = (band[0] - STRAP_PITCH - PITCH_TOLERANCE, band[1] + STRAP_PITCH + PITCH_TOLERANCE)
    steps = []
    for net, xs in straps.items():
        for left, right in zip(xs, xs[1:]):
            wide = right - left > STRAP_PITCH + PITCH_TOLERANCE and reach[0] <= left and right <= reach[1]
            steps.append((round(right - left, 3), net, left, right, wide))
    elsewhere = [step for step in steps if not step[4]]
    over_band = [step for step in steps if step[4]]

    # Neighbouring steps over their limit form one stretch
    stretches = []
    for size, net, left, right, wide in steps:
        if size <= (BAND_PITCH if wide else STRAP_PITCH) + PITCH_TOLERANCE:
            continue
        if stretches and stretches[-1][0] == net and abs(stretches[-1][2] - left) < 1e-6:
            _, start, _, count, largest = stretches[-1]
            stretches[-1] = (net, start, right, count + 1, max(largest, size))
        else:
            stretches.append((net, left, right, 1, size))

    # Section 7.1 gives the pitch between straps, not their reach to the
    # core's edges, which is reported as a figure
    west_end = max(xs[0] - core[0] for xs in straps.values())
    east_end = max(core[2] - xs[-1] for xs in straps.values())

    largest = max(elsewhere, default=(0.0, "none", 0.0, 0.0, False), key=lambda step: step[0])
    widest = max(over_band, default=(0.0, "none", 0.0, 0.0, True), key=lambda step: step[0])
    detail = (f"{counts}; largest step outside the band {largest[0]:.2f} um ({largest[1]} at x {largest[2]:.2f} "
              f"to {largest[3]:.2f}), over the band ({band[0]:.2f} to {band[1]:.2f}) {widest[0]:.2f} um")
    if stretches:
        detail += "; over the limit " + ", ".join(
            f"{net} x {left:.2f} to {right:.2f} ({count} step{'s' if count > 1 else ''} up to {size:.2f} um)"
            for net, left, right, count, size in stretches[:4])
    detail += f"; outermost straps {west_end:.2f} and {east_end:.2f} um from the west and east core edges"
    report.item("m5_strap_pitch", not stretches, detail)


def check_scan(report, design, lef):
    flops = {name: c for name, c in design.components.items() if c.master.startswith(("DFF", "SDF"))}
    plain = [name for name, c in flops.items() if not c.master.startswith("SDFH")]
    scan = {name for name, c in flops.items() if c.master.startswith("SDFH")}
    report.item("scan_flops", bool(scan) and not plain,
                f"{len(scan)} SDFH flops, {len(plain)} other flops" + ("" if not plain else f": {plain[:3]}"))

    # Pin direction by master, and the loads of each net.
    loads = defaultdict(list)
    driven = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design.pins.get(pin)
                if port and port.direction == "OUTPUT":
                    loads[net].append(("PIN", pin))
                continue
            component = design.components.get(inst)
            if component is None or component.master not in lef:
                continue
            direction = lef[component.master].pins.get(pin, "")
            if direction == "OUTPUT":
                driven[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))

    def is_repeater(master):
        return re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master) is not None

    def next_scan(net):
        """SI pins and scan outputs reached from a net through repeaters."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = design.components[inst].master
                if inst in scan and pin == "SI":
                    found.append((inst, pin))
                elif is_repeater(master):
                    outputs = [p for p, d in lef[master].pins.items() if d == "OUTPUT"]
                    for output in outputs:
                        if (inst, output) in driven:
                            frontier.append(driven[(inst, output)])
        return found

    lengths = []
    visited = set()
    broken = []
    for index in range(SCAN_CHAINS):
        port = design.pins.get(f"scan_in[{index}]")
        if port is None:
            broken.append(f"scan_in[{index}] missing")
            continue
        net = port.net
        length = 0
        while True:
            found = next_scan(net)
            if len(found) != 1:
                broken.append(f"chain {index} after {length} flops reaches {len(found)} next stages")
                break
            inst, pin = found[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends on {pin}")
                break
            if inst in visited:
                broken.append(f"chain {index} revisits {inst}")
                break
            visited.add(inst)
            length += 1
            net = driven.get((inst, "QN"))
            if net is None:
                broken.append(f"chain {index}: {inst} QN unconnected")
                break
        lengths.append(length)
    orphans = len(scan - visited)
    balanced = lengths and max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths))
    report.item("scan_chains", not broken and orphans == 0 and len(lengths) == SCAN_CHAINS and balanced,
                f"lengths {lengths}, {orphans} scan flops on no chain"
                + ("" if not broken else f"; {broken[:3]}"))


# --------------------------------------------------------------------------
# Reference floorplan
# --------------------------------------------------------------------------

# Offset of a pin shape from its location, by DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def pin_shapes(words):
    """Name of a PINS statement, whether every port is placed, and its
    shapes as (layer, x0, y0, x1, y1) in database units on the die."""
    tokens = " ".join(words).replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1].replace("\\", "")
    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "PORT" and (ports[-1][0] or ports[-1][1]):
            ports.append([[], None])
        elif word == "LAYER":
            layer = tokens[index + 1]
            index = tokens.index("(", index)
            numbers = [int(tokens[index + offset]) for offset in (1, 2, 5, 6)]
            ports[-1][0].append((layer, *numbers))
            index += 7
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
            continue
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"pin {name}: {word} shapes are not read")
        index += 1

    placed = True
    shapes = []
    for port, location in ports:
        if location is None:
            placed = False
            shapes += port
            continue
        x, y, orient = location
        if orient not in ORIENTATIONS:
            raise ValueError(f"pin {name}: orientation {orient}")
        turn = ORIENTATIONS[orient]
        for layer, x0, y0, x1, y1 in port:
            (a0, b0), (a1, b1) = turn(x0, y0), turn(x1, y1)
            shapes.append((layer, x + min(a0, a1), y + min(b0, b1), x + max(a0, a1), y + max(b0, b1)))
    return name, (placed, tuple(sorted(shapes)))


def read_frame(path):
    """Units, die outline and pins of a DEF, in database units."""
    units = None
    die = None
    pins = None
    declared = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if pins is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(float(words[3]))
                elif words[:1] == ["DIEAREA"]:
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif words[:1] == ["PINS"]:
                    pins = {}
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement and statement[-1].endswith(";"):
                name, shape = pin_shapes(statement)
                pins[name] = shape
                statement = []
    if units is None or not die or pins is None:
        raise ValueError(f"{path} lacks UNITS, DIEAREA or PINS")
    if len(pins) != declared:
        raise ValueError(f"{path} declares {declared} pins and holds {len(pins)}")
    return units, die, pins


def points(outline):
    return " ".join(f"( {x} {y} )" for x, y in zip(outline[0::2], outline[1::2]))


def shape_text(shapes):
    return "; ".join(f"{layer} {x0},{y0} {x1},{y1}" for layer, x0, y0, x1, y1 in shapes) or "no shape"


def check_reference(report, design, frame, reference, reference_frame, lef):
    units, die, pins = frame
    reference_units, reference_die, reference_pins = reference_frame

    # Die and core
    same = (units, die) == (reference_units, reference_die)
    detail = f"DIEAREA {points(die)} at {units} per um"
    report.item("reference_die", same,
                detail + (", as the reference" if same else f", reference {points(reference_die)} at {reference_units}"))

    core = tuple(round(value * units) for value in design.core())
    reference_core = tuple(round(value * reference_units) for value in reference.core())
    same = core == reference_core
    detail = f"rows span {points(core)}"
    report.item("reference_core", same, detail + (", as the reference" if same else f", reference {points(reference_core)}"))

    # Macros
    def blocks(source, scale):
        return {name: (c.master, round(c.x * scale), round(c.y * scale), c.orient)
                for name, c in source.components.items()
                if c.master in MACRO_COUNT or (c.master in lef and lef[c.master].cls.startswith("BLOCK"))}

    macros = blocks(design, units)
    reference_macros = blocks(reference, reference_units)
    moved = [f"{name} {macros[name][1]},{macros[name][2]} {macros[name][3]}, reference "
             f"{reference_macros[name][1]},{reference_macros[name][2]} {reference_macros[name][3]}"
             for name in sorted(macros.keys() & reference_macros.keys()) if macros[name] != reference_macros[name]]
    missing = sorted(reference_macros.keys() - macros.keys())
    extra = sorted(macros.keys() - reference_macros.keys())
    kept = len(reference_macros) - len(moved) - len(missing)
    report.item("reference_macros", bool(reference_macros) and not moved and not missing and not extra,
                f"{kept} of {len(reference_macros)} macros at the reference location and orientation"
                f"; moved {moved[:3] or 'none'}, missing {missing[:4] or 'none'}, extra {extra[:4] or 'none'}")

    # Pins
    moved = []
    for name in sorted(pins.keys() & reference_pins.keys()):
        (placed, shapes), (reference_placed, reference_shapes) = pins[name], reference_pins[name]
        if (placed, shapes) == (reference_placed, reference_shapes):
            continue
        ours = sorted(set(shapes) - set(reference_shapes))[:1]
        theirs = sorted(set(reference_shapes) - set(shapes))[:1]
        moved.append(f"{name} {shape_text(ours)}{'' if placed else ' unplaced'}, reference "
                     f"{shape_text(theirs)}{'' if reference_placed else ' unplaced'}")
    missing = sorted(reference_pins.keys() - pins.keys())
    extra = sorted(pins.keys() - reference_pins.keys())
    kept = len(reference_pins) - len(moved) - len(missing)
    report.item("reference_pins", bool(reference_pins) and not moved and not missing and not extra,
                f"{kept} of {len(reference_pins)} pins with the reference layer, location and shape"
                f"; differ {moved[:3] or 'none'}, missing {missing[:4] or 'none'}, extra {extra[:4] or 'none'}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF files: technology, cells, macros")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--reference-def", help="DEF whose die, core, macros and pins the placed DEF keeps")
    parser.add_argument("--rule-srams", type=int, default=MACRO_COUNT[RULE_MASTER],
                        help="rule SRAMs of the design (default: the slice's six)")
    parser.add_argument("--trie-master",
                        help="master of the trie SRAMs where it differs from the action SRAM's, "
                             "which puts them in sub-columns by level")
    args = parser.parse_args()
    MACRO_COUNT[RULE_MASTER] = args.rule_srams
    if args.trie_master and args.trie_master != TRIE_MASTER:
        MACRO_COUNT[TRIE_MASTER] = 1
        MACRO_COUNT[args.trie_master] = 2 * TRIE_LEVELS
        ROLES[0:2] = LEVEL_ROLES
        COLUMN_ORDER[0:2] = [role for role, _, _ in LEVEL_ROLES]

    report = Report()
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_config(args.config)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  inputs                 {error}")
        print("0 passed, 1 failed")
        return 1
    if not design.components or not design.rows or not design.nets:
        report.item("inputs", False, "DEF lacks components, rows or nets")
    else:
        core = check_outline(report, design)
        check_utilization(report, design, lef, core)
        macros, columns = check_macros(report, design, lef)
        check_keepouts(report, design, lef, macros, columns)
        check_pins(report, design)
        check_layers(report, design, settings)
        check_straps(report, design, lef, core, columns)
        check_scan(report, design, lef)
        if args.reference_def:
            try:
                frame = read_frame(args.def_file)
                reference = read_def(args.reference_def)
                reference_frame = read_frame(args.reference_def)
                check_reference(report, design, frame, reference, reference_frame, lef)
            except (OSError, ValueError, IndexError) as error:
                report.item("reference_def", False, f"could not read: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
