#!/usr/bin/env python3
# ==========================================================================
# check_handoff.py : hand-off views against the integration notes
# ==========================================================================
"""Holds one revision's hand-off folder to what chip integration needs.

Each item prints PASS or FAIL with its figure, and the last line gives the
verdict. A view that is missing or cannot be parsed is a failure.
"""

import argparse
import math
import os
import re
import struct
import subprocess
import sys

from check_floorplan import read_frame, shape_text

EDGE_TOLERANCE = 0.05             # um between a pin shape and the die edge
CENTRE_SHARE = 1.0 / 3.0          # clock and reset within the middle third
SIZE_TOLERANCE = 0.001            # um between the LEF size and the die
COVERED = 0.99                    # share of the die that a blocked layer covers
GAP_TOLERANCE = 0.0005            # um, half a database unit

VIEWS = {
    "gds": "{design}.gds",
    "lef": "{design}.lef",
    "slow_lib": "{design}_slow.lib",
    "fast_lib": "{design}_fast.lib",
    "netlist": "{design}.v",
    "spef": "{design}.spef",
    "func_sdc": "{design}_func.sdc",
    "shift_sdc": "{design}_shift.sdc",
}

# Commands that a written SDC may hold. Anything else needs a definition
# from outside the file.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "current_instance", "get_cells",
    "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check",
    "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_network", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model", "set_max_time_borrow",
    "set_min_pulse_width", "set_port_fanout_number", "set_resistance",
}
FILE_SUFFIX = re.compile(r"\.(sdc|tcl|lib|v|sv|spef|lef|def|gds|db|odb|gz)$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:26s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def bits(name):
    """Base name and index of a port bit, index None for a scalar."""
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def ports_of(names, wanted):
    """Port bits whose base name is in wanted."""
    return [name for name in names if bits(name)[0] in wanted]


# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

KLAYOUT_TOPS = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    print("top", cell.name)
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        print("ghost", cell.name)
"""


def gds_structures(path):
    """Top structures and referenced structures that the file lacks."""
    defined = set()
    referenced = set()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    saw_header = False
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record == 0x00:
            saw_header = True
        elif record == 0x06:
            defined.add(body.rstrip(b"\0").decode("ascii"))
        elif record == 0x12:
            referenced.add(body.rstrip(b"\0").decode("ascii"))
        elif record == 0x04:
            break
        position += length
    else:
        raise ValueError("no ENDLIB record")
    if not saw_header:
        raise ValueError("no HEADER record")
    return sorted(defined - referenced), sorted(referenced - defined)


def check_gds(report, path, design):
    python = os.environ.get("PYTHON_EXE")
    reader = "record parser"
    tops = ghosts = None
    if python:
        result = subprocess.run([python, "-c", KLAYOUT_TOPS, path], capture_output=True, text=True)
        if result.returncode != 0 and "ModuleNotFoundError" not in result.stderr:
            raise ValueError("klayout: " + (result.stderr.strip().splitlines() or ["no message"])[-1])
        if result.returncode == 0:
            reader = "klayout"
            lines = [line.split(None, 1) for line in result.stdout.splitlines()]
            tops = sorted(line[1] for line in lines if len(line) == 2 and line[0] == "top")
            ghosts = sorted(line[1] for line in lines if len(line) == 2 and line[0] == "ghost")
    if tops is None:
        tops, ghosts = gds_structures(path)
    report.item("gds_top_cell", tops == [design],
                f"top cells {tops} ({reader}); {len(ghosts)} referenced cells without layout {ghosts[:4]}")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}            # name: {"direction", "use", "shapes"}
        self.obstructions = []    # (layer, x0, y0, x1, y1)


def read_lef(path):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    tokens = text.replace(";", " ; ").split()
    macros = {}
    macro = pin = None
    layer = None
    shapes = None
    index = 0

    def statement():
        nonlocal index
        start = index
        while tokens[index] != ";":
            index += 1
        index += 1
        return tokens[start:index - 1]

    while index < len(tokens):
        word = tokens[index]
        if macro is None:
            index += 1
            if word == "MACRO":
                macro = LefMacro(tokens[index])
                macros[macro.name] = macro
                index += 1
            continue
        if word == "END":
            closing = tokens[index + 1] if index + 1 < len(tokens) else ""
            if pin is not None and closing == pin:
                pin = None
                index += 2
            elif pin is None and shapes is None and closing == macro.name:
                macro = None
                index += 2
            else:
                shapes = None
                index += 1
            continue
        index += 1
        if word == "PIN":
            pin = tokens[index]
            macro.pins[pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
            index += 1
        elif word == "PORT":
            shapes = macro.pins[pin]["shapes"]
        elif word == "OBS":
            shapes = macro.obstructions
        else:
            values = statement()
            if word == "SIZE":
                macro.size = (float(values[0]), float(values[2]))
            elif word == "DIRECTION" and pin is not None and shapes is None:
                macro.pins[pin]["direction"] = values[0]
            elif word == "USE" and pin is not None and shapes is None:
                macro.pins[pin]["use"] = values[0]
            elif word == "LAYER" and shapes is not None:
                layer = values[0]
            elif word in ("RECT", "POLYGON") and shapes is not None:
                if values[:1] == ["MASK"]:
                    values = values[2:]
                numbers = [float(v) for v in values]
                if word == "RECT" and len(numbers) != 4:
                    raise ValueError(f"RECT with {len(numbers)} numbers in {pin or 'OBS'}")
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return macros


def die_from_def(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if units is None or len(numbers) < 4:
                    break
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise ValueError(f"no UNITS and DIEAREA in {path}")


def union_area(boxes):
    """Area of a union of rectangles."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def edge_of(box, width, height):
    _, x0, y0, x1, y1 = box
    if x0 <= EDGE_TOLERANCE:
        return "west"
    if x1 >= width - EDGE_TOLERANCE:
        return "east"
    if y0 <= EDGE_TOLERANCE:
        return "south"
    if y1 >= height - EDGE_TOLERANCE:
        return "north"
    return "inside"


def pin_box(shapes):
    layers = sorted({shape[0] for shape in shapes})
    return ("/".join(layers), min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


def read_spacing(path, layer):
    """Spacing rules of a routing layer in a technology LEF: plain SPACING
    values and a PARALLELRUNLENGTH table as (runs, [(width, values)])."""
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    found = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"no LAYER {layer} in {path}")
    plain = []
    table = None
    for statement in found.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["SPACING"] and len(words) == 2:
            plain.append(float(words[1]))
        elif words[:1] == ["SPACING"]:
            raise ValueError(f"{layer}: spacing rule not read: {' '.join(words)}")
        elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
            head = words[2:words.index("WIDTH")]
            runs = [float(v) for v in head]
            rows = []
            rest = words[len(head) + 2:]
            while rest:
                if rest[0] != "WIDTH" or len(rest) < len(runs) + 2:
                    raise ValueError(f"{layer}: spacing table row not read: {' '.join(rest[:8])}")
                rows.append((float(rest[1]), [float(v) for v in rest[2:len(runs) + 2]]))
                rest = rest[len(runs) + 2:]
            table = (runs, rows)
        elif words[:1] == ["SPACINGTABLE"]:
            raise ValueError(f"{layer}: spacing table not read: {' '.join(words[:3])}")
    if not plain and table is None:
        raise ValueError(f"{layer}: no spacing rule in {path}")
    return plain, table


def spacing_for(rules, width, run):
    """Spacing between two shapes, the wider of them width um wide, that run
    alongside each other for run um (0 or less where they face corner to corner)."""
    plain, table = rules
    needed = max(plain, default=0.0)
    if table:
        runs, rows = table
        values = rows[0][1]
        for row_width, row in rows[1:]:
            if width > row_width:
                values = row
        column = 0
        for index, low in enumerate(runs[1:], 1):
            if run > low:
                column = index
        needed = max(needed, values[column])
    return needed


def clearance(shape, obstruction, rules):
    """Gap between a pin shape and an obstruction, and the spacing needed."""
    _, x0, y0, x1, y1 = shape
    _, a0, b0, a1, b1 = obstruction
    dx = max(a0 - x1, x0 - a1, 0.0)
    dy = max(b0 - y1, y0 - b1, 0.0)
    if dx > 0 and dy == 0:
        run = min(y1, b1) - max(y0, b0)
    elif dy > 0 and dx == 0:
        run = min(x1, a1) - max(x0, a0)
    else:
        run = 0.0
    width = max(min(x1 - x0, y1 - y0), min(a1 - a0, b1 - b0))
    return math.hypot(dx, dy), spacing_for(rules, width, run), width, run


def check_lef(report, path, design, die, args):
    macros = read_lef(path)
    macro = macros.get(design)
    if not report.item("lef_macro", macro is not None and len(macros) == 1,
                       f"macros {sorted(macros)}"):
        return None
    width, height = die
    size = macro.size or (0.0, 0.0)
    report.item("lef_size", abs(size[0] - width) <= SIZE_TOLERANCE and abs(size[1] - height) <= SIZE_TOLERANCE,
                f"SIZE {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    supplies = dict(args.supply)
    signal = {name: pin for name, pin in macro.pins.items() if name not in supplies}
    empty = [name for name, pin in signal.items() if not pin["shapes"]]
    report.item("lef_pin_shapes", bool(signal) and not empty,
                f"{len(signal) - len(empty)} of {len(signal)} signal pins with shapes {empty[:4]}")
    boxes = {name: pin_box(pin["shapes"]) for name, pin in signal.items() if pin["shapes"]}

    # Edges and layers
    for edge, names in args.edge:
        group = ports_of(boxes, names)
        wrong = [f"{name} {edge_of(boxes[name], width, height)}" for name in group
                 if edge_of(boxes[name], width, height) != edge]
        report.item(f"lef_edge_{edge}_{names[0]}", bool(group) and not wrong,
                    f"{len(group) - len(wrong)} of {len(group)} pins of {','.join(names)} "
                    f"on the {edge} edge {wrong[:4]}")
    for layer, names in args.layer:
        group = ports_of(boxes, names)
        wrong = [f"{name} {boxes[name][0]}" for name in group if boxes[name][0] != layer]
        report.item(f"lef_layer_{layer}", bool(group) and not wrong,
                    f"{len(group) - len(wrong)} of {len(group)} pins of {','.join(names)} on {layer} {wrong[:4]}")

    def along(name):
        _, x0, y0, x1, y1 = boxes[name]
        if edge_of(boxes[name], width, height) in ("west", "east"):
            return (y0 + y1) / 2, height
        return (x0 + x1) / 2, width

    # Placement along the edges
    for names in args.centre:
        group = ports_of(boxes, names)
        places = [along(name) for name in group]
        wrong = [name for name, (at, length) in zip(group, places)
                 if abs(at - length / 2) > length * CENTRE_SHARE / 2]
        figures = ", ".join(f"{name} at {at:.2f}" for name, (at, _) in zip(group, places))
        report.item("lef_centre", bool(group) and not wrong,
                    f"{figures} um, middle third of the edge {'' if not wrong else wrong}")
    for names in args.middle:
        group = ports_of(boxes, names)
        places = [along(name) for name in group]
        low = min((at for at, _ in places), default=0.0)
        high = max((at for at, _ in places), default=0.0)
        length = places[0][1] if places else 0.0
        margin = length * (1.0 - args.middle_share) / 2
        report.item("lef_span_" + "_".join(sorted(names)), bool(group) and low >= margin and high <= length - margin,
                    f"{','.join(names)} span {low:.2f} to {high:.2f} um, middle {args.middle_share:.0%} is "
                    f"{margin:.2f} to {length - margin:.2f} um")
    for name in args.order:
        group = sorted(ports_of(boxes, [name]), key=lambda bit: bits(bit)[1])
        places = [along(bit)[0] for bit in group]
        steps = [after - before for before, after in zip(places, places[1:])]
        rising = all(step > 0 for step in steps)
        falling = all(step < 0 for step in steps)
        direction = "rising" if rising else "falling" if falling else "out of order"
        report.item(f"lef_order_{name}", len(group) > 1 and (rising or falling),
                    f"{len(group)} bits, position {direction} with the index "
                    f"({group[0] if group else '-'} at {places[0] if places else 0:.2f} um)")

    # Supplies
    for net, use in args.supply:
        pin = macro.pins.get(net)
        if pin is None:
            report.item(f"lef_supply_{net}", False, f"no PIN {net}")
            continue
        layers = {}
        for shape in pin["shapes"]:
            layers.setdefault(shape[0], []).append(shape)
        held = ", ".join(f"{count} on {layer}" for layer, count in
                         sorted((layer, len(found)) for layer, found in layers.items())) or "no shapes"
        missing = [layer for layer in args.feed_layer if layer not in layers]
        report.item(f"lef_supply_{net}", pin["use"] == use and not missing,
                    f"USE {pin['use']}, {held}; feed layers {','.join(args.feed_layer)} "
                    + ("present" if not missing else f"missing {missing}"))

    # Spacing of the feed layers
    spacing = {}
    for layer in args.feed_layer:
        if not args.tech_lef:
            report.item(f"lef_spacing_{layer}", False, "no technology LEF given")
            continue
        try:
            spacing[layer] = read_spacing(args.tech_lef, layer)
        except (OSError, ValueError, IndexError) as error:
            report.item(f"lef_spacing_{layer}", False, f"could not read or parse: {error}")

    # Obstructions
    # Beside a supply shape, within the spacing that a wire running along it
    # would need, no wire fits, so that band counts as closed.
    die_area = width * height
    supply_shapes = [shape for net, _ in args.supply for shape in macro.pins.get(net, {"shapes": []})["shapes"]]
    for layer in args.blocked:
        obstruction = [shape[1:] for shape in macro.obstructions if shape[0] == layer]
        straps = []
        for _, x0, y0, x1, y1 in (shape for shape in supply_shapes if shape[0] == layer):
            band = spacing_for(spacing[layer], min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0)) \
                if layer in spacing else 0.0
            straps.append((x0 - band, y0 - band, x1 + band, y1 + band))
        share = union_area(obstruction + straps) / die_area
        report.item(f"lef_blocked_{layer}", share >= COVERED,
                    f"{share:.1%} of the die covered ({len(obstruction)} OBS, {len(straps)} supply shapes)")

    # Supply shapes clear of the obstruction
    for layer in args.feed_layer:
        if layer not in spacing:
            continue
        shapes = [(net, shape) for net, _ in args.supply
                  for shape in macro.pins.get(net, {"shapes": []})["shapes"] if shape[0] == layer]
        obstruction = [shape for shape in macro.obstructions if shape[0] == layer]
        close = []
        closest = None
        for net, shape in shapes:
            for block in obstruction:
                gap, needed, wide, run = clearance(shape, block, spacing[layer])
                if closest is None or gap - needed < closest[0] - closest[1]:
                    closest = (gap, needed, wide, run)
                if gap < needed - GAP_TOLERANCE:
                    where = "overlaps" if gap == 0 else f"{gap:.3f} um from"
                    close.append(f"{net} at {shape[1]:g},{shape[2]:g} {where} OBS at {block[1]:g},{block[2]:g}")
                    break
        if closest is None:
            least = "no OBS on the layer"
        elif closest[0] == 0:
            least = "a shape overlaps or touches the OBS"
        else:
            least = f"least margin at a gap of {closest[0]:.3f} um where {closest[1]:.3f} um is needed " \
                    f"(width {closest[2]:.3f} um, run {closest[3]:.3f} um)"
        report.item(f"lef_supply_clear_{layer}", bool(shapes) and not close,
                    f"{len(shapes) - len(close)} of {len(shapes)} supply shapes clear of {len(obstruction)} OBS; "
                    f"{least}" + (f"; {close[:2]}" if close else ""))
    return {name: pin["direction"].lower() for name, pin in signal.items()}


def check_reference(report, path, design, reference):
    macro = read_lef(path).get(design)
    if macro is None:
        raise ValueError(f"no MACRO {design} in {path}")
    units, die, pins = read_frame(reference)
    left, bottom = min(die[0::2]), min(die[1::2])
    width, height = max(die[0::2]) - left, max(die[1::2]) - bottom

    # A LEF figure that does not fall on the DEF grid stays fractional and
    # so never matches.
    def scaled(value):
        exact = value * units
        return round(exact) if abs(exact - round(exact)) < 1e-6 else exact

    size = tuple(scaled(value) for value in macro.size or (0.0, 0.0))
    report.item("reference_size", size == (width, height),
                f"SIZE {size[0]} x {size[1]}, reference die {width} x {height} in DEF units")

    # Pins
    abstract = {name: tuple(sorted((layer, *(scaled(value) for value in box)) for layer, *box in pin["shapes"]))
                for name, pin in macro.pins.items()}
    placed = {name: tuple(sorted((layer, x0 - left, y0 - bottom, x1 - left, y1 - bottom)
                                 for layer, x0, y0, x1, y1 in shapes)) if is_placed else None
              for name, (is_placed, shapes) in pins.items()}
    moved = []
    for name in sorted(abstract.keys() & placed.keys()):
        if abstract[name] == placed[name]:
            continue
        ours = sorted(set(abstract[name]) - set(placed[name] or ()))[:1]
        theirs = sorted(set(placed[name] or ()) - set(abstract[name]))[:1]
        moved.append(f"{name} {shape_text(ours)}, reference "
                     + (shape_text(theirs) if placed[name] is not None else "unplaced"))
    missing = sorted(placed.keys() - abstract.keys())
    extra = sorted(abstract.keys() - placed.keys())
    kept = len(placed) - len(moved) - len(missing)
    report.item("reference_pins", bool(placed) and not moved and not missing and not extra,
                f"{kept} of {len(placed)} reference pins with the same layer and rectangles in the LEF"
                f"; differ {moved[:3] or 'none'}, missing {missing[:4] or 'none'}, extra {extra[:4] or 'none'}")


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, [default])[0]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"unbalanced '}}' at token {index}")
            index += 1
        elif word == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1].attributes.setdefault(word, []).append(tokens[index + 2])
            index += 3
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise ValueError(f"unclosed '(' after '{word}' at token {index}") from None
            arguments = [token for token in tokens[index + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                index = close + 1
        else:
            raise ValueError(f"unexpected '{word}' at token {index}")
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return libraries[0]


def liberty_ports(library, cell):
    """Port bits of a cell, each with its direction and timing groups."""
    types = {}
    for bus_type in library.find("type"):
        low, high = int(bus_type.value("bit_from")), int(bus_type.value("bit_to"))
        types[bus_type.names[0]] = range(min(low, high), max(low, high) + 1)
    ports = {}
    for pin in cell.find("pin"):
        ports[pin.names[0]] = {"direction": pin.value("direction", ""), "timing": pin.find("timing"),
                               "clock": pin.value("clock", "false")}
    for bus in cell.find("bus"):
        name = bus.names[0]
        members = {member.names[0]: member for member in bus.find("pin")}
        for bit in types.get(bus.value("bus_type"), []):
            member = members.get(f"{name}[{bit}]")
            timing = bus.find("timing") + (member.find("timing") if member else [])
            direction = (member.value("direction") if member else None) or bus.value("direction", "")
            ports[f"{name}[{bit}]"] = {"direction": direction, "timing": timing, "clock": "false"}
    return ports


def table_values(group):
    values = group.attributes.get("values", [[]])[0]
    return [float(v) for row in values for v in row.split(",") if v.strip()]


def check_liberty(report, path, corner, design, clock, netlist, expected, output_bus):
    library = read_liberty(path)
    cells = library.find("cell")
    if not report.item(f"lib_{corner}_cell", [c.names[0] for c in cells] == [design],
                       f"library {library.names[0]}, cells {[c.names[0] for c in cells]}"):
        return None
    ports = liberty_ports(library, cells[0])

    # Operating point
    voltage, temperature = expected
    conditions = {group.names[0]: group for group in library.find("operating_conditions")}
    default = conditions.get(library.value("default_operating_conditions", ""))
    if default is None and len(conditions) == 1:
        default = next(iter(conditions.values()))
    points = []
    if library.value("nom_voltage") is not None:
        points.append(("nom", float(library.value("nom_voltage")), float(library.value("nom_temperature", "nan"))))
    if default is not None:
        points.append((default.names[0], float(default.value("voltage", "nan")),
                       float(default.value("temperature", "nan"))))
    wrong = [p for p in points if not (abs(p[1] - voltage) <= 0.005 and abs(p[2] - temperature) <= 0.5)]
    figures = "; ".join(f"{name} {v:g} V {t:g} C" for name, v, t in points) or "no nominal or operating conditions"
    report.item(f"lib_{corner}_conditions", bool(points) and not wrong,
                f"{figures} (expected {voltage:g} V {temperature:g} C), time unit {library.value('time_unit', '?')}")

    # Clock pin
    pin = ports.get(clock)
    report.item(f"lib_{corner}_clock_pin", pin is not None and pin["clock"] == "true",
                f"pin {clock} " + ("missing" if pin is None else f"clock : {pin['clock']}"))

    # Ports against the netlist
    missing = [name for name in netlist if name not in ports]
    extra = [name for name in ports if name not in netlist]
    turned = [name for name in netlist if name in ports and ports[name]["direction"] != netlist[name]]
    report.item(f"lib_{corner}_ports", not missing and not extra and not turned,
                f"{len(ports)} port bits against {len(netlist)} in the netlist; missing {missing[:4]}, "
                f"extra {extra[:4]}, direction differs {turned[:4]}")

    # Arcs
    def kinds(name):
        return {timing.value("timing_type", "combinational") for timing in ports[name]["timing"]
                if timing.value("related_pin") == clock}

    inputs = [name for name in ports if ports[name]["direction"] == "input" and name != clock]
    outputs = [name for name in ports if ports[name]["direction"] == "output"]
    short = [name for name in inputs if not {"setup_rising", "hold_rising"} <= kinds(name)]
    report.item(f"lib_{corner}_input_arcs", bool(inputs) and not short,
                f"{len(inputs) - len(short)} of {len(inputs)} inputs with setup and hold to {clock}; "
                f"without: {summarize(short)}")
    short = [name for name in outputs if "rising_edge" not in kinds(name)]
    report.item(f"lib_{corner}_output_arcs", bool(outputs) and not short,
                f"{len(outputs) - len(short)} of {len(outputs)} outputs with a rising-edge arc from {clock}; "
                f"without: {summarize(short)}")

    # Clock to output of the compared bus
    delays = [value for name in ports_of(ports, [output_bus]) for timing in ports[name]["timing"]
              if timing.value("timing_type") == "rising_edge"
              for table in timing.find("cell_rise") + timing.find("cell_fall") for value in table_values(table)]
    return (min(delays), max(delays)) if delays else None


def summarize(names):
    groups = {}
    for name in names:
        groups.setdefault(bits(name)[0], []).append(name)
    return ", ".join(f"{base} ({len(found)})" for base, found in groups.items()) or "none"


# --------------------------------------------------------------------------
# SDC
# --------------------------------------------------------------------------

def sdc_commands(path):
    """Commands of an SDC file as word lists, comments dropped."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for part in line.split(";"):
            words = part.split()
            if words:
                commands.append((number, words))
    return commands


def source_case_analysis(path, seen=None):
    """Case analysis of a mode's own SDC and the project files it sources."""
    seen = seen or set()
    seen.add(os.path.realpath(path))
    found = {}
    skipped = []
    for _, words in sdc_commands(path):
        if words[0] == "source" and len(words) == 2:
            if os.path.isabs(words[1]):
                skipped.append(words[1])
            elif os.path.realpath(words[1]) not in seen:
                inner, inner_skipped = source_case_analysis(words[1], seen)
                found.update(inner)
                skipped += inner_skipped
        elif words[0] == "set_case_analysis":
            found.update(case_analysis(words))
    return found, skipped


def case_analysis(words):
    value = words[1]
    return {port: value for port in re.findall(r"get_ports\s+\{?([^\]\}]+)", " ".join(words))
            for port in port.split()}


def check_sdc(report, path, mode, folder, period, clock, source):
    commands = sdc_commands(path)
    foreign = sorted({words[0] for _, words in commands if words[0] not in SDC_COMMANDS})
    paths = []
    for number, words in commands:
        for word in words[1:]:
            word = word.strip("{}[]\"")
            if word.startswith("/") or word.startswith("./") or word.startswith("../") or FILE_SUFFIX.search(word):
                target = os.path.realpath(os.path.join(folder, word))
                if not (target.startswith(os.path.realpath(folder) + os.sep) and os.path.exists(target)):
                    paths.append(f"line {number}: {word}")
    # Names in braces may hold a '$' of their own, as in u_reg$_DFF_P_.
    variables = [f"line {number}" for number, words in commands
                 if re.search(r"\$[\w{]", re.sub(r"\{[^{}]*\}", "", " ".join(words)))]
    report.item(f"sdc_{mode}_self_contained", bool(commands) and not foreign and not paths and not variables,
                f"{len(commands)} commands; outside SDC: {foreign or 'none'}; file paths: {paths[:3] or 'none'}; "
                f"variables: {variables[:3] or 'none'}")

    clocks = [words for _, words in commands if words[0] == "create_clock"]
    figures = []
    for words in clocks:
        name = words[words.index("-name") + 1] if "-name" in words else "?"
        value = float(words[words.index("-period") + 1]) if "-period" in words else math.nan
        figures.append((name, value, " ".join(words[-2:])))
    ok = len(figures) == 1 and figures[0][0] == clock and abs(figures[0][1] - period) < 0.001 \
        and f"{{{clock}}}" in figures[0][2]
    report.item(f"sdc_{mode}_clock", ok,
                f"{[f'{n} period {p:g} on {s}' for n, p, s in figures]} (expected {clock} period {period:g})")

    propagated = any(words[0] == "set_propagated_clock" for _, words in commands)
    report.item(f"sdc_{mode}_propagated", propagated, "set_propagated_clock " + ("present" if propagated else "absent"))

    wanted, skipped = source_case_analysis(source)
    held = {}
    for _, words in commands:
        if words[0] == "set_case_analysis":
            held.update(case_analysis(words))
    note = f"; not followed: {skipped}" if skipped else ""
    report.item(f"sdc_{mode}_case_analysis", held == wanted,
                f"held {held or 'nothing'}, {source} holds {wanted or 'nothing'}{note}")


# --------------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------------

def netlist_ports(path, design):
    with open(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    found = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"no module {design}")
    body = found.group(1)
    ports = {}
    for direction, low, high, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for name in (n.strip() for n in names.split(",")):
            if low:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", body, re.M))
    return ports, scan_flops


def spef_design(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 200:
                break
    return None


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def pair(text):
    key, _, value = text.partition("=")
    if not value:
        raise argparse.ArgumentTypeError(f"expected KEY=VALUE, got {text}")
    return key, value


def names(text):
    return [name for name in text.split(",") if name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder of one revision")
    parser.add_argument("--design", default="pce")
    die = parser.add_mutually_exclusive_group(required=True)
    die.add_argument("--def", dest="def_file", help="final DEF, for the die size")
    die.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--edge", type=pair, action="append", default=[], help="EDGE=port,port")
    parser.add_argument("--layer", type=pair, action="append", default=[], help="LAYER=port,port")
    parser.add_argument("--centre", type=names, action="append", default=[], help="ports at the centre of their edge")
    parser.add_argument("--middle", type=names, action="append", default=[],
                        help="ports spread within the middle share of their edge")
    parser.add_argument("--middle-share", type=float, default=0.8)
    parser.add_argument("--order", type=names, default=[], help="buses in bit order along their edge")
    parser.add_argument("--supply", type=pair, action="append", default=[], help="NET=POWER or NET=GROUND")
    parser.add_argument("--feed-layer", type=names, default=[], help="layers that hold supply pin shapes")
    parser.add_argument("--tech-lef", help="technology LEF, for the spacing on the feed layers")
    parser.add_argument("--blocked", type=names, default=[], help="layers that the abstract closes to the chip")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", type=pair, action="append", default=[], help="slow=VOLTAGE,TEMPERATURE")
    parser.add_argument("--compare-output", default="res_data", help="bus whose clock to output orders the corners")
    parser.add_argument("--mode", type=pair, action="append", default=[], help="MODE=PERIOD,SOURCE_SDC")
    parser.add_argument("--reference-def", help="DEF whose die and pins the abstract keeps")
    args = parser.parse_args()
    args.edge = [(edge, names(value)) for edge, value in args.edge]
    args.layer = [(layer, names(value)) for layer, value in args.layer]

    report = Report()
    files = {key: os.path.join(args.folder, pattern.format(design=args.design)) for key, pattern in VIEWS.items()}

    def guarded(name, work, *arguments):
        try:
            return work(*arguments)
        except (OSError, ValueError, IndexError, KeyError, struct.error, UnicodeDecodeError) as error:
            report.item(name, False, f"could not read or parse: {error}")
            return None

    # Presence
    for key, path in files.items():
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        report.item(f"view_{key}", size > 0, f"{path} {size} bytes" if size else f"{path} missing or empty")
    present = {key for key, path in files.items() if os.path.isfile(path) and os.path.getsize(path) > 0}

    if "gds" in present:
        guarded("gds_top_cell", check_gds, report, files["gds"], args.design)

    # Netlist and parasitics
    netlist = None
    if "netlist" in present:
        found = guarded("netlist_module", netlist_ports, files["netlist"], args.design)
        if found:
            netlist, scan_flops = found
            report.item("netlist_module", bool(netlist) and scan_flops > 0,
                        f"module {args.design}, {len(netlist)} port bits, {scan_flops} scan flops")
    if "spef" in present:
        name = guarded("spef_design", spef_design, files["spef"])
        report.item("spef_design", name == args.design, f"*DESIGN {name}")

    # Abstract
    if "lef" in present:
        size = tuple(args.die) if args.die else guarded("lef_die", die_from_def, args.def_file)
        if size:
            lef_ports = guarded("lef_read", check_lef, report, files["lef"], args.design, size, args)
            if lef_ports is not None and netlist is not None:
                missing = sorted(set(netlist) - set(lef_ports))
                extra = sorted(set(lef_ports) - set(netlist))
                turned = sorted(name for name in netlist if name in lef_ports and lef_ports[name] != netlist[name])
                report.item("netlist_lef_ports", not missing and not extra and not turned,
                            f"{len(netlist)} netlist bits, {len(lef_ports)} LEF signal pins; not in LEF {missing[:4]}, "
                            f"not in netlist {extra[:4]}, direction differs {turned[:4]}")
            elif netlist is None:
                report.item("netlist_lef_ports", False, "no netlist ports to compare")
        if args.reference_def:
            guarded("reference_def", check_reference, report, files["lef"], args.design, args.reference_def)
    elif args.reference_def:
        report.item("reference_pins", False, "no LEF to hold to the reference")

    # Timing models
    delays = {}
    for corner, expectation in args.corner:
        key = f"{corner}_lib"
        if key not in present:
            continue
        if netlist is None:
            report.item(f"lib_{corner}", False, "no netlist ports to compare")
            continue
        voltage, temperature = (float(v) for v in expectation.split(","))
        delays[corner] = guarded(f"lib_{corner}", check_liberty, report, files[key], corner, args.design,
                                 args.clock, netlist, (voltage, temperature), args.compare_output)
    if set(delays) >= {"slow", "fast"}:
        slow, fast = delays["slow"], delays["fast"]
        ok = slow is not None and fast is not None and fast[1] < slow[1]
        figures = ", ".join(f"{corner} {found[0]:.1f} to {found[1]:.1f}" if found else f"{corner} no arcs"
                            for corner, found in (("slow", slow), ("fast", fast)))
        report.item("lib_fast_below_slow", ok, f"{args.compare_output} clock to output {figures}")
    else:
        report.item("lib_fast_below_slow", False, f"corners read: {sorted(delays)}")

    # Constraints
    for mode, expectation in args.mode:
        key = f"{mode}_sdc"
        if key not in present:
            continue
        period, source = expectation.split(",", 1)
        guarded(f"sdc_{mode}", check_sdc, report, files[key], mode, args.folder, float(period), args.clock, source)

    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"{verdict}  handoff {args.folder}: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
