#!/usr/bin/env python3
# ==========================================================================
# check_sram_gates.py : each SRAM on its own clock gate, beside its pin
# ==========================================================================
"""Checks in a routed DEF that every SRAM clock pin is driven by a clock gate
of its own, on a net that joins only the two, and that the gate stands within
--reach um of the SRAM's clock pin."""

import argparse
import re
import sys

from defread import read_def

GATE_CELL = re.compile(r"ICG")


def clock_pins(lef_paths, macros):
    """Centre of each macro's clock pin in its own frame, and its size."""
    found = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro in macros:
            block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
            if not block:
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
            pin = re.search(r"PIN\s+clk\b.*?RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block.group(1), re.S)
            if size and pin:
                x0, y0, x1, y1 = (float(value) for value in pin.groups())
                found[macro] = ((x0 + x1) / 2, (y0 + y1) / 2, float(size.group(1)), float(size.group(2)))
    return found


def placed_pin(component, pin):
    """The pin's centre on the die for the DEF orientations that macros take."""
    px, py, width, height = pin
    if component.orient in ("FN", "S"):
        px = width - px
    if component.orient in ("FS", "S"):
        py = height - py
    return component.x + px, component.y + py


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of an SRAM")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_64x256", "fakeram_256x64"])
    parser.add_argument("--count", type=int, default=13, help="SRAMs expected")
    parser.add_argument("--reach", type=float, default=10.0, help="most um from gate to pin")
    args = parser.parse_args()

    results = []

    def check(name, ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {name:22s} {text}")

    try:
        layout = read_def(args.def_path)
        pins = clock_pins(args.lef, args.macros)
    except (OSError, ValueError) as error:
        print(f"FAIL  sram_gates             {error}")
        print("0 passed, 1 failed")
        return 1

    missing = [macro for macro in args.macros if macro not in pins]
    check("clock_pin_views", not missing, f"clock pin of {', '.join(missing)} not in the LEFs" if missing
          else f"clock pin found for {', '.join(args.macros)}")

    srams = {name: component for name, component in layout.components.items() if component.master in args.macros}
    check("sram_count", len(srams) == args.count, f"{len(srams)} SRAMs (expected {args.count})")

    by_pin = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net

    own_gate = []
    far = []
    distances = []
    gates = set()
    for name, sram in sorted(srams.items()):
        net = by_pin.get((name, "clk"))
        connections = layout.nets.get(net, [])
        others = [(inst, pin) for inst, pin in connections if inst != name]
        drivers = [(inst, pin) for inst, pin in others if inst in layout.components
                   and GATE_CELL.search(layout.components[inst].master) and pin == "GCLK"]
        if net is None or len(others) != 1 or len(drivers) != 1:
            own_gate.append(f"{name} ({net}: {', '.join(inst for inst, _ in others) or 'nothing'})")
            continue
        gate = layout.components[drivers[0][0]]
        gates.add(gate.name)
        if sram.master not in pins:
            continue
        px, py = placed_pin(sram, pins[sram.master])
        distance = abs(gate.x - px) + abs(gate.y - py)
        distances.append(distance)
        if distance > args.reach:
            far.append(f"{gate.name} {distance:.1f} um")

    check("own_gate", not own_gate and len(gates) == len(srams),
          f"{len(gates)} gates drive {len(srams)} SRAM clock pins, each net joins only the two"
          if not own_gate else "not on a gate of their own: " + "; ".join(own_gate))
    worst = max(distances) if distances else float("nan")
    check("beside_pin", bool(distances) and not far,
          f"gate to clock pin {min(distances):.1f} to {worst:.1f} um (at most {args.reach:g})" if distances and not far
          else "too far: " + "; ".join(far) if far else "no gate measured")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
