#!/usr/bin/env python3
# ==========================================================================
# feed_points.py : supply feed points under the chip's bumps
# ==========================================================================
"""Prints the [power] sources of the sign-off configuration: one point for
each bump of the chip's grid over the core, on the top-layer strap of the
bump's net nearest its centre. The bump grid is the specification's: 40 um
for each rail, VDD bumps at (20 + 40i, 20 + 40j) and VSS bumps at
(40 + 40i, 40 + 40j) um from the core's lower left corner."""

import argparse
import re
import sys

from defread import read_def

PITCH = 40.0
FIRST = {"VDD": 20.0, "VSS": 40.0}


def straps(path, layer):
    """x centres of the vertical straps of each supply net on a layer."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS", start)
    found = {}
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head:
            net = head.group(1)
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s*(?:\+\s*SHAPE\s+\w+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)",
                statement):
            if x1 == "*" or x1 == x0:
                found.setdefault(net, set()).add(round(float(x0) / units, 4))
    return {net: sorted(xs) for net, xs in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    design = read_def(args.def_file)
    x0, y0, x1, y1 = design.core()
    lines = straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not lines.get(net):
            print(f"feed_points: no {args.layer} straps of {net}", file=sys.stderr)
            return 1
        points = []
        y = y0 + FIRST[net]
        while y <= y1:
            x = x0 + FIRST[net]
            while x <= x1:
                strap = min(lines[net], key=lambda position: abs(position - x))
                points.append(f'["{args.layer}", {strap:.2f}, {y:.2f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
