# ==========================================================================
# defread.py : minimal LEF and DEF readers for the project's checks
# ==========================================================================
"""Reads the parts of LEF and DEF files that the floorplan check needs."""

import gzip
import re
from dataclasses import dataclass, field


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
@dataclass
class LefMacro:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    macros = {}
    for path in paths:
        with _open(path) as handle:
            macro = None
            pin = None
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = LefMacro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None and not macro.cls:
                    macro.cls = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ""
                elif key == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Def:
    units: float = 1000.0
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    special_layers: set = field(default_factory=set)
    special_shapes: dict = field(default_factory=dict)
    special_unread: list = field(default_factory=list)

    def core(self):
        """Bounding box of the rows, in um."""
        if not self.rows:
            raise ValueError("DEF has no ROW statements")
        xs0 = min(r[0] for r in self.rows)
        ys0 = min(r[1] for r in self.rows)
        xs1 = max(r[2] for r in self.rows)
        ys1 = max(r[3] for r in self.rows)
        return (xs0, ys0, xs1, ys1)


_SECTION_END = re.compile(r"^\s*END\s+(\w+)")


def _statements(lines):
    """Yields the ';'-terminated statements of a section."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if buffer:
        yield " ".join(buffer)


def _unescape(name):
    return name.replace("\\", "")


def read_def(path, rows_sites=None):
    """Reads a DEF. rows_sites maps a site name to its (width, height) in um."""
    result = Def()
    with _open(path) as handle:
        text = handle.read().splitlines()

    index = 0
    sections = {}
    while index < len(text):
        line = text[index]
        words = line.split()
        if not words:
            index += 1
            continue
        key = words[0]
        if key == "UNITS":
            result.units = float(words[3])
        elif key == "DIEAREA":
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
            result.die = tuple(v / result.units for v in numbers[:4])
        elif key == "ROW":
            sections.setdefault("ROW", []).append(line)
        elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            body = []
            index += 1
            while index < len(text):
                match = _SECTION_END.match(text[index])
                if match and match.group(1) == key:
                    break
                body.append(text[index])
                index += 1
            sections[key] = body
        index += 1

    scale = result.units

    # ---- rows ------------------------------------------------------------
    for line in sections.get("ROW", []):
        words = line.replace(";", " ").split()
        site = words[2]
        x = float(words[3]) / scale
        y = float(words[4]) / scale
        count_x = int(words[words.index("DO") + 1])
        count_y = int(words[words.index("BY") + 1])
        step_x = float(words[words.index("STEP") + 1]) / scale
        site_w, site_h = (rows_sites or {}).get(site, (step_x, 0.27))
        result.rows.append((x, y, x + count_x * step_x, y + count_y * site_h))

    # ---- components ------------------------------------------------------
    for statement in _statements(sections.get("COMPONENTS", [])):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = Component(_unescape(words[1]), words[2])
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                component.status = keyword
                component.x = float(words[at + 2]) / scale
                component.y = float(words[at + 3]) / scale
                component.orient = words[at + 5]
        result.components[component.name] = component

    # ---- pins ------------------------------------------------------------
    for statement in _statements(sections.get("PINS", [])):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = Pin(_unescape(words[1]))
        if "NET" in words:
            pin.net = _unescape(words[words.index("NET") + 1])
        if "DIRECTION" in words:
            pin.direction = words[words.index("DIRECTION") + 1]
        if "LAYER" in words:
            pin.layer = words[words.index("LAYER") + 1]
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                pin.x = float(words[at + 2]) / scale
                pin.y = float(words[at + 3]) / scale
                pin.placed = True
        result.pins[pin.name] = pin

    # ---- blockages -------------------------------------------------------
    for statement in _statements(sections.get("BLOCKAGES", [])):
        words = statement.split()
        if "PLACEMENT" not in words:
            continue
        kind = "HARD"
        if "SOFT" in words:
            kind = "SOFT"
        elif "PARTIAL" in words:
            kind = "PARTIAL"
        pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        numbers = [float(value) / scale for pair in pairs for value in pair]
        for at in range(0, len(numbers) - 3, 4):
            result.blockages.append((kind, tuple(numbers[at:at + 4])))

    # ---- nets ------------------------------------------------------------
    for statement in _statements(sections.get("NETS", [])):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = _unescape(words[1])
        head = statement.split("+", 1)[0]
        connections = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            connections.append((_unescape(inst), _unescape(pin)))
        result.nets[name] = connections
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        if layers:
            result.net_layers[name] = layers

    for statement in _statements(sections.get("SPECIALNETS", [])):
        result.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = _unescape(words[1])
        for layer, shape in _special_shapes(statement, scale):
            if isinstance(shape, str):
                result.special_unread.append((name, layer, shape))
            elif shape is not None:
                result.special_shapes.setdefault((name, layer), []).append(shape)

    return result


# --------------------------------------------------------------------------
# Special wiring
# --------------------------------------------------------------------------

_WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


def _special_shapes(statement, scale):
    """Yields (layer, box) for each wire segment and rectangle of a special
    net, with the box in um, None for a via, or the element's text where it
    cannot be read."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()

    # Elements begin at a routing status, NEW, or a net-level shape.
    starts = []
    for index, token in enumerate(tokens):
        after_plus = index > 0 and tokens[index - 1] == "+"
        if token == "NEW" or (after_plus and token in ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA")):
            starts.append(index)
    starts.append(len(tokens))

    for begin, end in zip(starts, starts[1:]):
        element = tokens[begin:end]
        if element and element[-1] == "+":
            element = element[:-1]
        kind = element[0]
        if kind == "VIA":
            yield None, None
            continue
        if kind == "SHIELD":
            element = element[1:]
        layer = element[1] if len(element) > 1 else None
        text = " ".join(element)
        try:
            if kind == "RECT":
                shapes = [_net_rect(element, scale)]
            elif kind == "POLYGON":
                raise ValueError("polygon")
            else:
                shapes = _wire(element, scale)
        except (ValueError, IndexError):
            yield layer, text
            continue
        for shape in shapes:
            yield layer, shape


def _net_rect(element, scale):
    numbers = [float(word) / scale for word in element[2:] if word not in ("(", ")")]
    if len(numbers) != 4:
        raise ValueError("rectangle")
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def _wire(element, scale):
    """Segments, rectangles and vias of one routed wire."""
    width = float(element[2]) / scale
    index = 3
    while index < len(element) and element[index] == "+" and element[index + 1] in _WIRE_OPTIONS:
        index += 3

    points = []
    shapes = []
    previous = None
    while index < len(element):
        word = element[index]
        if word == "(":
            close = element.index(")", index)
            values = element[index + 1:close]
            if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                raise ValueError("point")
            x = previous[0] if values[0] == "*" else float(values[0]) / scale
            y = previous[1] if values[1] == "*" else float(values[1]) / scale
            previous = (x, y)
            points.append(previous)
            index = close + 1
        elif word == "RECT" and previous is not None:
            deltas = [float(value) / scale for value in element[index + 2:index + 6]]
            if len(deltas) != 4 or element[index + 1] != "(" or element[index + 6] != ")":
                raise ValueError("rectangle")
            x0, x1 = sorted((previous[0] + deltas[0], previous[0] + deltas[2]))
            y0, y1 = sorted((previous[1] + deltas[1], previous[1] + deltas[3]))
            shapes.append((x0, y0, x1, y1))
            index += 7
        elif word == "DO" and previous is not None:
            index += 7
        elif re.match(r"^[A-Za-z_][\w\[\]\-.]*$", word) and previous is not None and word not in ("MASK", "VIRTUAL"):
            shapes.append(None)
            index += 1
        else:
            raise ValueError(word)

    if not points:
        raise ValueError("no point")

    half = width / 2
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        if xa == xb:
            shapes.append((xa - half, min(ya, yb), xa + half, max(ya, yb)))
        elif ya == yb:
            shapes.append((min(xa, xb), ya - half, max(xa, xb), ya + half))
        else:
            raise ValueError("diagonal")
    return shapes
