#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : power of sign-off runs by group and unit
# ==========================================================================
"""Splits the power of one or more sign-off power runs (a directory holding
report.json and power/instances.tsv) by group and by unit, side by side.
A directory holding estimate.json and instances.tsv, as written by
flow/power_estimate.tcl for an unrouted stage, is read the same way.
The SRAM estimates that sign-off adds for each macro are taken from the
limits file when --limits is given, else from report.json."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "leakage_power_mw", "workload_ns")
TOLERANCE_MW = 0.01

GROUPS = ("clock", "registers", "logic", "sram")

CLOCK_NAMES = ("clkbuf*", "clkload*", "*_clock_buffer", "*_clock_delay_*", "sram_clock_spine*")
REGISTER_CELLS = ("DFF*", "SDF*", "ASYNC_DFF*", "DHL*", "DLL*")
PHYSICAL_CELLS = ("FILLER*", "DECAP*", "TAPCELL*")

# Cells left at the top by synthesis and the layout flow, in print order
TOP_BUCKETS = (
    ("_N_ (synthesis)", r"_\d+_"),
    ("clkbuf*, clkload*", r"(clkbuf|clkload)\w*"),
    ("sram_clock_spine*", r"sram_clock_spine\w*"),
    ("input*, output*", r"(input|output)\d+"),
    ("rebuffer*", r"rebuffer\d+"),
    ("hold*", r"hold\d+"),
    ("split*", r"split\d+"),
    ("load_slew*", r"load_slew\d+"),
    ("wire*", r"wire\d+"),
    ("max_length*", r"max_length\d+"),
    ("clone*", r"clone\d+"),
    ("remap*", r"remap\d+"),
    ("spare_*", r"spare_\w+"),
)
TOP_PHYSICAL = "fill, decap, tap"
TOP_OTHER = "other top level"
SRAM_ESTIMATES = "SRAM estimates"
TOP_TITLES = [title for title, _ in TOP_BUCKETS] + [TOP_PHYSICAL, TOP_OTHER, SRAM_ESTIMATES]


class Failure(Exception):
    pass


def mw(watts):
    return watts * 1e3


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_report(path, estimate=False):
    try:
        with open(path) as handle:
            content = json.load(handle)
            figures = content["figures"]
            stage = content["estimate"] if estimate else None
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} holds no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    if estimate and not (isinstance(stage, dict) and isinstance(stage.get("note"), str)):
        raise Failure(f"{path} does not say what it estimates")
    return figures, stage


def read_run(folder, label):
    """A sign-off run, or an estimate when the folder holds estimate.json
    and no report.json."""
    estimate = not (folder / "report.json").exists() and (folder / "estimate.json").exists()
    source = "estimate.json" if estimate else "report.json"
    figures, stage = read_report(folder / source, estimate)
    instances = folder / "instances.tsv" if estimate else folder / "power" / "instances.tsv"
    return {
        "label": label,
        "folder": folder,
        "source": source,
        "estimate": stage,
        "figures": figures,
        "rows": read_instances(instances),
    }


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path} lacks the column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: the line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            instance, cell, *values = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the power of {instance}")
            if not instance or not cell:
                raise Failure(f"{path}:{number}: no instance or cell name")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                raise Failure(f"{path}:{number}: the power of {instance} does not add up to total_w")
            rows.append((instance, cell, leakage, total))
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


def read_macro_estimates(path):
    import tomllib
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    estimates = limits.get("power", {}).get("macro_mw", {})
    if not estimates:
        raise Failure(f"{path} has no power.macro_mw")
    return {cell: float(value) for cell, value in estimates.items()}


def read_leakage(path):
    values = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 2:
                    raise Failure(f"{path}:{number}: cannot read '{line}'")
                values[fields[0]] = fields[1]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if values.get("corner") != "SS":
        raise Failure(f"{path} is not at the SS corner")
    try:
        return float(values["cells_mw"]), float(values["sram_mw"])
    except (KeyError, ValueError):
        raise Failure(f"{path} lacks cells_mw or sram_mw")


# --------------------------------------------------------------------------
# Grouping
# --------------------------------------------------------------------------

def pattern_set(patterns):
    return re.compile("|".join(fnmatch.translate(pattern) for pattern in patterns))


CLOCK_NAME = pattern_set(CLOCK_NAMES)
REGISTER_CELL = pattern_set(REGISTER_CELLS)
PHYSICAL_CELL = pattern_set(PHYSICAL_CELLS)


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith("ICG"):
        return "clock"
    if CLOCK_NAME.match(instance) or CLOCK_NAME.match(instance.rsplit(".", 1)[-1]):
        return "clock"
    if REGISTER_CELL.match(cell):
        return "registers"
    return "logic"


def unit_name(prefix):
    # Generate-loop copies share one row.
    return re.sub(r"\[\d+\]$", "[*]", prefix)


def flat_prefixes(runs):
    """Maps each hierarchical prefix, as the flow flattens it into a name at
    the top (u_rule_array_g_sram_0_...), to its unit."""
    prefixes = {}
    for run in runs:
        for instance, *_ in run["rows"]:
            if "." in instance:
                prefix = instance.split(".", 1)[0]
                prefixes[re.sub(r"[\[\].]", "_", prefix).rstrip("_") + "_"] = unit_name(prefix)
    return sorted(prefixes.items(), key=lambda item: -len(item[0]))


def unit_of(instance, cell, prefixes):
    if PHYSICAL_CELL.match(cell):
        return TOP_PHYSICAL
    if "." in instance:
        return unit_name(instance.split(".", 1)[0])
    for flat, unit in prefixes:
        if instance.startswith(flat):
            return unit
    for title, pattern in TOP_BUCKETS:
        if re.fullmatch(pattern, instance):
            return title
    return TOP_OTHER


# --------------------------------------------------------------------------
# One run
# --------------------------------------------------------------------------

def analyse(run, prefixes, estimates):
    figures = run["figures"]
    groups = dict.fromkeys(GROUPS, 0.0)
    units = {}
    leakage = {"cells": 0.0, "sram": 0.0}
    sram_liberty = 0.0
    sram_estimate = 0.0
    for instance, cell, leak, total in run["rows"]:
        group = group_of(instance, cell)
        unit = unit_of(instance, cell, prefixes)
        groups[group] += mw(total)
        units.setdefault(unit, dict.fromkeys(GROUPS, 0.0))[group] += mw(total)
        leakage["sram" if group == "sram" else "cells"] += mw(leak)
        if group == "sram":
            sram_liberty += mw(total)
            if estimates is not None:
                sram_estimate += estimates.get(cell, 0.0)

    if estimates is None:
        sram_estimate = figures["macro_power_mw"] - sram_liberty
        if sram_estimate < -TOLERANCE_MW:
            raise Failure(f"{run['label']}: SRAM power {sram_liberty:.3f} mW is above macro_power_mw "
                          f"{figures['macro_power_mw']:.3f} mW")
    groups["sram"] += sram_estimate
    units[SRAM_ESTIMATES] = dict.fromkeys(GROUPS, 0.0)
    units[SRAM_ESTIMATES]["sram"] = sram_estimate

    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"{run['label']}: groups add up to {total:.3f} mW, {run['source']} has power_mw "
                      f"{figures['power_mw']:.3f} mW")
    cells = total - groups["sram"]
    reported_cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if abs(cells - reported_cells) > TOLERANCE_MW:
        raise Failure(f"{run['label']}: standard cells add up to {cells:.3f} mW, {run['source']} to "
                      f"{reported_cells:.3f} mW")
    if abs(groups["sram"] - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"{run['label']}: SRAMs add up to {groups['sram']:.3f} mW, {run['source']} has "
                      f"macro_power_mw {figures['macro_power_mw']:.3f} mW")

    run.update(groups=groups, units=units, leakage=leakage, total=total, cells=cells,
               sram_liberty=sram_liberty, sram_estimate=sram_estimate)


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def estimate_title(runs):
    notes = sorted({run["estimate"]["note"] for run in runs if run["estimate"]})
    return f", {'; '.join(notes)}" if notes else ""


def print_groups(runs, estimate_source, leakage_ss):
    width = max(10, *(len(run["label"]) for run in runs))
    sources = sorted({run["source"] for run in runs})
    source = sources[0] if len(sources) == 1 else "the run"
    rows = [
        ("clock network", lambda run: run["groups"]["clock"]),
        ("registers", lambda run: run["groups"]["registers"]),
        ("logic between registers", lambda run: run["groups"]["logic"]),
        ("standard cells", lambda run: run["cells"]),
        ("SRAM, Liberty", lambda run: run["sram_liberty"]),
        (f"SRAM, estimates ({estimate_source})", lambda run: run["sram_estimate"]),
        ("SRAM", lambda run: run["groups"]["sram"]),
        ("total", lambda run: run["total"]),
        (f"power_mw of {source}", lambda run: run["figures"]["power_mw"]),
        (None, None),
        ("leakage, standard cells", lambda run: run["leakage"]["cells"]),
        ("leakage, SRAM", lambda run: run["leakage"]["sram"]),
    ]
    title = 34
    print(f"Power by group at TT (mW){estimate_title(runs)}")
    print(f"{'group':{title}s}" + "".join(f" {run['label']:>{width}s}" for run in runs))
    print("-" * (title + (width + 1) * len(runs)))
    for name, figure in rows:
        if name is None:
            print()
            continue
        print(f"{name:{title}s}" + "".join(f" {figure(run):{width}.3f}" for run in runs))
    if leakage_ss is not None:
        cells, sram = leakage_ss
        print(f"{'leakage at SS, standard cells':{title}s} {cells:{width}.3f}  (layout, no activity)")
        print(f"{'leakage at SS, SRAM':{title}s} {sram:{width}.3f}  (layout, no activity)")


def print_units(runs):
    # Units by power in the first run, then the cells at the top
    found = {unit for run in runs for unit in run["units"]}
    first = runs[0]["units"]
    names = sorted(found - set(TOP_TITLES), key=lambda unit: (-sum(first.get(unit, {}).values()), unit))
    names += [title for title in TOP_TITLES if title in found]

    title = 24
    heads = ("regs", "clock", "logic", "SRAM", "total")
    block = 8 * len(heads)
    print(f"Power by unit at TT (mW){estimate_title(runs)}")
    print(" " * title + "".join(f"  {run['label']:^{block - 2}s}" for run in runs))
    print(f"{'unit':{title}s}" + "".join(f"{head:>8s}" for run in runs for head in heads))
    print("-" * (title + block * len(runs)))
    for name in names:
        line = f"{name:{title}s}"
        for run in runs:
            split = run["units"].get(name, dict.fromkeys(GROUPS, 0.0))
            values = (split["registers"], split["clock"], split["logic"], split["sram"], sum(split.values()))
            line += "".join(f"{value:8.3f}" for value in values)
        print(line)
    print("-" * (title + block * len(runs)))
    line = f"{'total':{title}s}"
    for run in runs:
        groups = run["groups"]
        values = (groups["registers"], groups["clock"], groups["logic"], groups["sram"], run["total"])
        line += "".join(f"{value:8.3f}" for value in values)
    print(line)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="RUN",
                        help="sign-off output of a power run (report.json and power/instances.tsv), "
                             "or an estimate (estimate.json and instances.tsv)")
    parser.add_argument("--label", action="append", default=[], metavar="NAME",
                        help="column heading, once for each run in order (default: the folder's name)")
    parser.add_argument("--limits", metavar="FILE", help="limits file with power.macro_mw")
    parser.add_argument("--leakage-ss", metavar="FILE", help="SS leakage written by flow/leakage.tcl")
    args = parser.parse_args()

    if args.label and len(args.label) != len(args.runs):
        print(f"FAIL  breakdown  {len(args.label)} labels for {len(args.runs)} runs")
        return 1

    try:
        runs = []
        for number, path in enumerate(args.runs):
            folder = Path(path)
            if folder.name in ("report.json", "estimate.json"):
                folder = folder.parent
            label = args.label[number] if args.label else folder.name
            runs.append(read_run(folder, label))
        estimates = read_macro_estimates(args.limits) if args.limits else None
        leakage_ss = read_leakage(args.leakage_ss) if args.leakage_ss else None
        prefixes = flat_prefixes(runs)
        for run in runs:
            analyse(run, prefixes, estimates)
    except Failure as error:
        print(f"FAIL  breakdown  {error}")
        return 1

    print("Runs: " + ", ".join(f"{run['label']} = {run['folder']} ({run['figures']['workload_ns']:.0f} ns"
                               + (", estimate" if run["estimate"] else "") + ")"
                               for run in runs))
    print()
    print_groups(runs, "limits" if estimates is not None else "report.json", leakage_ss)
    print()
    print_units(runs)
    print()
    print(f"PASS  breakdown  groups within {TOLERANCE_MW} mW of power_mw in {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
