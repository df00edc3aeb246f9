#!/usr/bin/env python3
# ==========================================================================
# check_vt_share.py : threshold-voltage mix of the placed cells
# ==========================================================================
"""Counts the standard cells of a DEF by threshold voltage and fails when
SLVT cells exceed their share. Taps, fill and decap cells are not counted."""

import argparse
import re
import sys
from collections import Counter

from defread import read_def

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def flavour(master):
    found = re.search(r"_ASAP7_75t(_[A-Z]+)$", master)
    if not found:
        return None
    return FLAVOURS.get(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  vt_share  {error}")
        print("0 passed, 1 failed")
        return 1

    counts = Counter()
    unknown = Counter()
    for component in design.components.values():
        if PHYSICAL.match(component.master):
            continue
        kind = flavour(component.master)
        if kind is None:
            unknown[component.master] += 1
            continue
        counts[kind] += 1

    total = sum(counts.values())
    macros = sum(unknown.values())
    for kind in ("LVT", "RVT", "SLVT", "SRAM"):
        share = 100.0 * counts[kind] / total if total else 0.0
        print(f"{kind:5s} {counts[kind]:7d} cells  {share:5.1f}%")
    print(f"other {macros:7d} instances without a threshold flavour: {', '.join(sorted(unknown)) or 'none'}")

    slvt = 100.0 * counts["SLVT"] / total if total else 100.0
    ok = total > 0 and slvt <= args.max_slvt
    print(f"{'PASS' if ok else 'FAIL'}  slvt_share  {slvt:.1f}% of {total} cells (at most {args.max_slvt:.0f}%)")
    print(f"{1 if ok else 0} passed, {0 if ok else 1} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
