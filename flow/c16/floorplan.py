#!/usr/bin/env python3
# ==========================================================================
# floorplan.py : outline and macro columns of the 16-candidate derivative
# ==========================================================================

import argparse
import importlib.util
import math
import os
import re
import sys

# The views, regions, pins and Tcl are those of the slice's floorplan, whose
# script stays as released.
SLICE_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "floorplan.py")
spec = importlib.util.spec_from_file_location("slice_floorplan", SLICE_SCRIPT)
slice_plan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(slice_plan)

HALO = slice_plan.HALO
ROW = slice_plan.ROW
SITE = slice_plan.SITE
CORE_MARGIN = slice_plan.CORE_MARGIN
MACRO_X_GRID = slice_plan.MACRO_X_GRID
MACRO_Y_GRID = slice_plan.MACRO_Y_GRID
snap = slice_plan.snap
snap_down = slice_plan.snap_down

RULE_SRAMS = 4
TRIE_SRAMS = 7

# The band's cap is set from the derivative's own global-route congestion.
BAND_DENSITY = 50


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

def plan(areas, trie_size, rule_size, rule_count):
    cell_area = sum(areas.values())
    trie_width, trie_height = trie_size
    rule_width, rule_height = rule_size
    macro_area = TRIE_SRAMS * trie_width * trie_height + rule_count * rule_width * rule_height

    core_area = (cell_area + macro_area) / slice_plan.UTILIZATION
    height = snap(math.sqrt(core_area / slice_plan.ASPECT), ROW)

    # The trie SRAMs stack with one halo at each end of their column and two
    # between them, so that the column is shorter than the core that 50%
    # utilization sets, and utilization alone sets the outline.
    trie_column = 3 * trie_height + 2 * HALO + 2 * 2 * HALO
    west_rules = (rule_count + 1) // 2
    east_rules = rule_count - west_rules
    rule_column = west_rules * rule_height + (west_rules + 1) * 2 * HALO
    column_height = max(trie_column, rule_column)
    if column_height > height:
        print(f"floorplan: the core grows from {height:.1f} to {column_height:.1f} um to hold the tallest column",
              file=sys.stderr)
        height = snap(column_height + ROW / 2, ROW)
    width = snap(height * slice_plan.ASPECT, SITE)

    # Channels between the columns, west to east, as in the slice.
    fixed = 2 * trie_width + 2 * HALO + 2 * rule_width + trie_width
    channels = ["ingress", "destination", "band", "crossing", "egress"]
    spread = areas.get("spread", 0.0)
    share = {
        "ingress": areas.get("ingress", 0.0),
        "destination": areas.get("destination", 0.0),
        "band": areas.get("band", 0.0),
        "crossing": 0.5 * areas.get("egress", 0.0),
        "egress": 0.5 * areas.get("egress", 0.0),
    }
    total = sum(share.values())
    for name in channels:
        share[name] += spread * share[name] / total if total else spread / len(channels)
    # Each channel holds two halos and four microns of rows at least. The
    # crossing and egress channels carry only the result path, so they keep
    # the halos and rows alone, and the width that this saves goes to the
    # band. Between the rule columns' pin edges, the band routes the 1,024
    # read bits and 1,024 write bits besides its own cells.
    least = {name: 4 * HALO + 4.0 for name in channels}
    for name in ("crossing", "egress"):
        least[name] = 2 * HALO + 4.0
        least["band"] += 2 * HALO
    free = width - fixed - sum(least.values())
    if free < 0:
        sys.exit("floorplan: the macro columns do not fit the core width")
    total = sum(share.values())
    widths = {name: least[name] + free * share[name] / total for name in channels}

    x = 0.0
    place = {}
    for name, span in [("ingress", widths["ingress"]),
                       ("source", trie_width), ("gap", 2 * HALO), ("destination_trie", trie_width),
                       ("destination", widths["destination"]),
                       ("west_rules", rule_width), ("band", widths["band"]), ("east_rules", rule_width),
                       ("crossing", widths["crossing"]), ("action", trie_width), ("egress", widths["egress"])]:
        place[name] = x
        x += span

    # Rule SRAMs spread evenly over the column, so that their pins face the
    # whole height of the band. An SRAM's read pins lie along the lowest
    # quarter of its pin edge, and the read registers gather in the band
    # beside them. The east column is flipped north to south, so that its
    # read pins lie at the upper end of each SRAM and the four groups of read
    # registers stand at different heights. With both columns upright, the
    # registers of the lowest two SRAMs filled the band beside them, spread
    # below the east column and left its corner a track short in the second
    # trial.
    def stack(count, size):
        gap = (height - count * size) / (count + 1)
        return [snap_down(CORE_MARGIN + gap + index * (size + gap), MACRO_Y_GRID) for index in range(count)]

    # Trie SRAMs two halos apart, the column centred in the core
    def tight_stack(count, size):
        end = (height - count * size - (count - 1) * 2 * HALO) / 2
        return [snap_down(CORE_MARGIN + end + index * (size + 2 * HALO), MACRO_Y_GRID) for index in range(count)]

    # Flipped north to south, the rule SRAMs' pins meet the M4 tracks only
    # with the macro's origin half a track pitch off the grid.
    def flipped(bottoms):
        return [round(y + MACRO_Y_GRID / 2, 4) for y in bottoms]

    columns = {
        "source": (snap(CORE_MARGIN + place["source"], MACRO_X_GRID), "R0", tight_stack(3, trie_height)),
        "destination_trie": (snap(CORE_MARGIN + place["destination_trie"], MACRO_X_GRID), "MY",
                             tight_stack(3, trie_height)),
        "west_rules": (snap(CORE_MARGIN + place["west_rules"], MACRO_X_GRID), "MY", stack(west_rules, rule_height)),
        "east_rules": (snap(CORE_MARGIN + place["east_rules"], MACRO_X_GRID), "MX", flipped(stack(east_rules, rule_height))),
        "action": (snap(CORE_MARGIN + place["action"], MACRO_X_GRID), "R0",
                   [snap_down(CORE_MARGIN + (height - trie_height) / 2, MACRO_Y_GRID)]),
    }
    band = (columns["west_rules"][0] + rule_width + HALO, columns["east_rules"][0] - HALO)
    spans = [(columns["source"][0], trie_width), (columns["destination_trie"][0], trie_width),
             (columns["west_rules"][0], rule_width), (columns["east_rules"][0], rule_width),
             (columns["action"][0], trie_width)]
    return {
        "spans": spans,
        "width": width, "height": height, "cell_area": cell_area, "macro_area": macro_area,
        "widths": widths, "columns": columns, "band": band, "trie_column": trie_column,
    }


def main():
    parser = argparse.ArgumentParser(description="Floorplan of the 16-candidate derivative")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    trie_master = slice_plan.TRIE_MASTER
    rule_master = slice_plan.RULE_MASTER
    libraries = sorted(slice_plan.glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    libraries += [os.path.join(arguments.platform, f"lib/NLDM/{name}.lib") for name in (trie_master, rule_master)]
    cells = slice_plan.read_liberty(libraries)
    trie_size = slice_plan.read_macro_size(os.path.join(arguments.platform, f"lef/{trie_master}.lef"))
    rule_size = slice_plan.read_macro_size(os.path.join(arguments.platform, f"lef/{rule_master}.lef"))

    scan_twins = {}
    for name in cells:
        found = re.match(r"DFFHQN(x\d)_(ASAP7_75t_\w+)$", name)
        if found and f"SDFH{found.group(1)}_{found.group(2)}" in cells:
            scan_twins[name] = f"SDFH{found.group(1)}_{found.group(2)}"

    instances = slice_plan.read_netlist(arguments.netlist)
    rule_count = sum(1 for master, name, pins in instances if master == rule_master)
    trie_count = sum(1 for master, name, pins in instances if master == trie_master)
    if trie_count != TRIE_SRAMS or rule_count != RULE_SRAMS:
        sys.exit(f"floorplan: expected {TRIE_SRAMS} {trie_master} and {RULE_SRAMS} {rule_master}, "
                 f"found {trie_count} and {rule_count}")

    areas = slice_plan.region_areas(instances, cells, scan_twins)
    floorplan = plan(areas, trie_size, rule_size, rule_count)

    os.makedirs(arguments.out, exist_ok=True)
    slice_plan.BAND_DENSITY = BAND_DENSITY
    tcl = os.path.join(arguments.out, "floorplan.tcl")
    slice_plan.write_outline(os.path.join(arguments.out, "outline.mk"), floorplan)
    slice_plan.write_tcl(tcl, floorplan, trie_size, rule_size)

    # The derivative's band keeps room for hold buffers alone, since it
    # carries no spare cells.
    with open(tcl) as text:
        body = text.read()
    body = body.replace("of the pce slice", "of the pce_c16 derivative")
    band_comment = "# The comparator band keeps room for hold buffers on the SRAM inputs"

    # The router's macro step keeps cells off the macros by their halos only
    # where it judges the die crowded, which it did for the slice and not
    # for the derivative. The halos are set here as soft blockages instead.
    halos = ["# Every macro keeps its halo as a soft blockage.",
             "foreach inst [[ord::get_db_block] getInsts] {",
             "  if { [[$inst getMaster] isBlock] } {",
             "    set box [$inst getBBox]",
             "    set unit [[ord::get_db_block] getDbUnitsPerMicron]",
             f"    create_blockage -region [list [expr {{[$box xMin] / double($unit) - {HALO}}}] "
             f"[expr {{[$box yMin] / double($unit) - {HALO}}}] [expr {{[$box xMax] / double($unit) + {HALO}}}] "
             f"[expr {{[$box yMax] / double($unit) + {HALO}}}]] -soft",
             "  }",
             "}",
             ""]
    body = body.replace("# The gaps between stacked SRAMs", "\n".join(halos) + "\n# The gaps between stacked SRAMs", 1)
    body = body.replace(band_comment + " and\n# for the cells of a later change.", band_comment + ".")

    with open(tcl, "w") as out:
        out.write(body)

    summary = os.path.join(arguments.out, "floorplan.txt")
    slice_plan.write_summary(summary, floorplan, areas)
    with open(summary, "a") as out:
        out.write(f"\ntrie column     {floorplan['trie_column']:.2f} um, one halo at each end and two between\n")


if __name__ == "__main__":
    main()
