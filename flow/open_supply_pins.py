#!/usr/bin/env python3
# ==========================================================================
# open_supply_pins.py : abstract obstruction cut back around supply pins
# ==========================================================================
"""Cuts one layer's obstruction in a LEF abstract back from every supply pin
shape on that layer, by the given spacing, and writes the changed abstract."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def subtract(box, hole):
    """Parts of box outside hole: below, above, left and right of it."""
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = hole
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [box]
    parts = []
    if b0 > y0:
        parts.append((x0, y0, x1, b0))
    if b1 < y1:
        parts.append((x0, b1, x1, y1))
    low, high = max(y0, b0), min(y1, b1)
    if a0 > x0:
        parts.append((x0, low, a0, high))
    if a1 < x1:
        parts.append((a1, low, x1, high))
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--out", required=True, help="abstract with the cut obstruction")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--spacing", type=float, required=True, help="um between a pin shape and the obstruction")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    units = None
    for line in lines:
        found = re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)", line)
        if found:
            units = int(found.group(1))
    if units is None:
        sys.exit(f"open_supply_pins: no DATABASE MICRONS in {args.lef}")

    def dbu(text):
        return round(float(text) * units)

    def microns(value):
        return f"{value / units:.6f}".rstrip("0").rstrip(".")

    # Supply shapes and the layer's obstruction
    supplies = []
    obstruction = []
    section = pin = layer = None
    use = {}
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin, layer = "pin", words[1], None
        elif words[0] == "OBS":
            section, layer = "obs", None
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "USE" and section == "pin":
            use[pin] = words[1]
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "POLYGON" and layer == args.layer:
            sys.exit(f"open_supply_pins: polygon on {args.layer} at line {number + 1}, only rectangles are cut")
        elif words[0] == "RECT" and layer == args.layer:
            found = RECT.match(line)
            if not found:
                sys.exit(f"open_supply_pins: unread rectangle at line {number + 1}: {line.strip()}")
            box = tuple(dbu(value) for value in found.groups()[1:])
            if section == "pin":
                supplies.append((pin, box))
            else:
                obstruction.append((number, found.group(1), box))
    supplies = [(name, box) for name, box in supplies if use.get(name) in ("POWER", "GROUND")]
    if not supplies:
        sys.exit(f"open_supply_pins: no supply pin shape on {args.layer}")
    if not obstruction:
        sys.exit(f"open_supply_pins: no obstruction on {args.layer}")

    # Cut
    spacing = dbu(args.spacing)
    remaining = [box for _, _, box in obstruction]
    for _, (x0, y0, x1, y1) in supplies:
        hole = (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)
        remaining = [part for box in remaining for part in subtract(box, hole)]

    # The new rectangles take the place of the old ones, in the indent of the
    # first. With nothing left, the layer statement goes too.
    first, indent, _ = obstruction[0]
    replaced = {number for number, _, _ in obstruction}
    rects = [indent + "RECT  " + " ".join(microns(value) for value in box) + " ;" for box in remaining]
    written = []
    for number, line in enumerate(lines):
        if number == first:
            if not remaining and written[-1].split()[:2] == ["LAYER", args.layer]:
                written.pop()
            written += rects
        elif number not in replaced:
            written.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(written) + "\n")

    nets = sorted({name for name, _ in supplies})
    print(f"open_supply_pins: {len(supplies)} shapes of {', '.join(nets)} on {args.layer}, "
          f"{len(obstruction)} obstruction rectangles cut to {len(remaining)} at {args.spacing:g} um")


if __name__ == "__main__":
    main()
