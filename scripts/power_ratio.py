#!/usr/bin/env python3
# ==========================================================================
# power_ratio.py : idle against full standard-cell power
# ==========================================================================
"""Reads the power figures of two sign-off runs, one on the sustained
workload and one on the idle run, and compares their standard-cell power
(all power less that of the macros and pads)."""

import argparse
import json
import sys

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "leakage_power_mw", "workload_ns")


def cell_power(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise KeyError(f"{path} lacks {', '.join(missing)}")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return cells, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="report.json of the workload run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--max-percent", type=float, default=15.0)
    parser.add_argument("--max-idle-mw", type=float,
                        help="bound on the idle run's total power, SRAMs included")
    parser.add_argument("--max-full-cells-mw", type=float,
                        help="bound on the workload run's standard-cell power")
    args = parser.parse_args()
    bounds = [name for name, limit in (("idle_total", args.max_idle_mw),
                                       ("full_cells", args.max_full_cells_mw)) if limit is not None]

    try:
        full, full_figures = cell_power(args.full)
        idle, idle_figures = cell_power(args.idle)
    except (OSError, KeyError, ValueError) as error:
        for name in ["idle_power"] + bounds:
            print(f"FAIL  {name}  {error}")
        print(f"0 passed, {1 + len(bounds)} failed")
        return 1

    print(f"{'run':6s} {'cells mW':>9s} {'leakage mW':>11s} {'macros mW':>10s} {'window ns':>10s}")
    for name, cells, figures in (("full", full, full_figures), ("idle", idle, idle_figures)):
        print(f"{name:6s} {cells:9.3f} {figures['leakage_power_mw']:11.3f} "
              f"{figures['macro_power_mw']:10.3f} {figures['workload_ns']:10.1f}")

    ok = full > 0.0 and idle >= 0.0 and 100.0 * idle / full <= args.max_percent
    share = 100.0 * idle / full if full > 0.0 else float("inf")
    print(f"{'PASS' if ok else 'FAIL'}  idle_power  {share:.1f}% of full standard-cell power "
          f"(at most {args.max_percent:.0f}%)")
    verdicts = [ok]

    # Bounds of the power-recovered level
    if args.max_idle_mw is not None:
        total = idle_figures["power_mw"]
        verdicts.append(total <= args.max_idle_mw)
        print(f"{'PASS' if verdicts[-1] else 'FAIL'}  idle_total  {total:.3f} mW in all with no keys "
              f"(at most {args.max_idle_mw:g} mW)")
    if args.max_full_cells_mw is not None:
        verdicts.append(full <= args.max_full_cells_mw)
        print(f"{'PASS' if verdicts[-1] else 'FAIL'}  full_cells  {full:.3f} mW of standard cells at one key "
              f"a cycle (at most {args.max_full_cells_mw:g} mW)")

    passed = verdicts.count(True)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
