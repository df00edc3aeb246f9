#!/usr/bin/env python3
# ==========================================================================
# floorplan.py : outline and macro columns of the 28-candidate derivative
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

RULE_SRAMS = 7
TRIE_SRAMS = 7
BAND_RULES = 6
BAND_DENSITY = 50

# --------------------------------------------------------------------------
# Channel budget, macro edge to macro edge
# --------------------------------------------------------------------------

# The east column is as wide as a rule SRAM, so the five channels share
# less width than in the slice, and a split by cell area would narrow the
# band. The band keeps the width that routes pce_lp's 1,536 read bits, the
# crossing channel holds the seventh SRAM's read registers and comparators,
# and the ingress channel takes what is left.
BAND = 33.70
CROSSING = 17.00
DESTINATION = 16.00
EGRESS = 12.64

# The seventh SRAM's read registers, its comparators and their subtree pair
# are placed in the crossing channel, and are counted there.
CROSSING_REGION = ("crossing", r"^(u_rule_array\.g_sram\[6\]|east_|g_east|u_priority\.g_level1\[1[23]\])")


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

def plan(areas, trie_size, rule_size):
    cell_area = sum(areas.values())
    trie_width, trie_height = trie_size
    rule_width, rule_height = rule_size
    macro_area = TRIE_SRAMS * trie_width * trie_height + RULE_SRAMS * rule_width * rule_height

    core_area = (cell_area + macro_area) / slice_plan.UTILIZATION
    height = snap(math.sqrt(core_area / slice_plan.ASPECT), ROW)
    width = snap(height * slice_plan.ASPECT, SITE)

    # The seventh rule SRAM sits on the action SRAM in the east column, two
    # halos apart, with a halo above and below the pair.
    east_column = rule_height + trie_height + 3 * 2 * HALO
    rule_column = 3 * rule_height + 4 * 2 * HALO
    column_height = max(east_column, rule_column)
    if column_height > height:
        sys.exit(f"floorplan: a column of {column_height:.1f} um does not fit a core {height:.1f} um high")

    fixed = 2 * trie_width + 2 * HALO + 3 * rule_width
    ingress = width - fixed - BAND - CROSSING - DESTINATION - EGRESS
    if ingress < 4 * HALO + 4.0:
        sys.exit(f"floorplan: {ingress:.2f} um is left for the ingress channel")

    # West edges of the columns, each snapped to the macro grid from the
    # one before, so that the band keeps its width to the grid step.
    x = CORE_MARGIN + ingress
    source_x = snap(x, MACRO_X_GRID)
    destination_trie_x = snap(source_x + trie_width + 2 * HALO, MACRO_X_GRID)
    west_rules_x = snap(destination_trie_x + trie_width + DESTINATION, MACRO_X_GRID)
    east_rules_x = snap(west_rules_x + rule_width + BAND, MACRO_X_GRID)
    east_column_x = snap(east_rules_x + rule_width + CROSSING, MACRO_X_GRID)

    def stack(count, size):
        gap = (height - count * size) / (count + 1)
        return [snap_down(CORE_MARGIN + gap + index * (size + gap), MACRO_Y_GRID) for index in range(count)]

    # Flipped north to south, the rule SRAMs' pins meet the M4 tracks only
    # with the macro's origin half a track pitch off the grid.
    def flipped(bottoms):
        return [round(y + MACRO_Y_GRID / 2, 4) for y in bottoms]

    # East column: the action SRAM below, the seventh rule SRAM above, the
    # pair centred in the core. The seventh SRAM's read pins lie along the
    # lowest quarter of its west edge, so they face the crossing channel at
    # mid-height, where its subtree pair is nearest the band's tree and the
    # action SRAM's address pins. The action SRAM stands at the column's
    # east edge, so that the crossing channel is 16.5 um wider beside it.
    # With both west edges in line, the A13 slot and the action logic shared
    # the channel with the seventh SRAM's read registers, and no cell used
    # the room east of the action SRAM, since the action logic is placed by
    # its pins on the west edge.
    action_x = snap_down(east_column_x + rule_width - trie_width, MACRO_X_GRID)
    action_bottom = snap_down(CORE_MARGIN + (height - rule_height - trie_height - 2 * HALO) / 2, MACRO_Y_GRID)
    seventh_bottom = snap(action_bottom + trie_height + 2 * HALO, MACRO_Y_GRID)

    columns = {
        "source": (source_x, "R0", stack(3, trie_height)),
        "destination_trie": (destination_trie_x, "MY", stack(3, trie_height)),
        "west_rules": (west_rules_x, "MY", stack(3, rule_height)),
        "east_rules": (east_rules_x, "MX", flipped(stack(3, rule_height))),
        "seventh_rule": (east_column_x, "R0", [seventh_bottom]),
        "action": (action_x, "R0", [action_bottom]),
    }
    band = (west_rules_x + rule_width + HALO, east_rules_x - HALO)
    spans = [(source_x, trie_width), (destination_trie_x, trie_width),
             (west_rules_x, rule_width), (east_rules_x, rule_width), (east_column_x, rule_width)]
    right = CORE_MARGIN + width
    widths = {
        "ingress": source_x - CORE_MARGIN,
        "destination": west_rules_x - destination_trie_x - trie_width,
        "band": east_rules_x - west_rules_x - rule_width,
        "crossing": east_column_x - east_rules_x - rule_width,
        "egress": right - east_column_x - rule_width,
    }
    return {
        "spans": spans,
        "width": width, "height": height, "cell_area": cell_area, "macro_area": macro_area,
        "widths": widths, "columns": columns, "band": band, "east_column": east_column,
        "rule_column": rule_column,
    }


def main():
    parser = argparse.ArgumentParser(description="Floorplan of the 28-candidate derivative")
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

    band_index = [name for name, _ in slice_plan.REGIONS].index("band")
    slice_plan.REGIONS.insert(band_index, CROSSING_REGION)
    areas = slice_plan.region_areas(instances, cells, scan_twins)
    floorplan = plan(areas, trie_size, rule_size)

    # The slice's writer places the first columns, the pins and the band's
    # cap. It sees six rule SRAMs in two columns and the action SRAM alone
    # in the east column.
    slice_columns = dict(floorplan["columns"])
    seventh_x, seventh_orientation, seventh_bottoms = slice_columns.pop("seventh_rule")
    slice_floorplan = dict(floorplan, columns=slice_columns)

    os.makedirs(arguments.out, exist_ok=True)
    slice_plan.BAND_DENSITY = BAND_DENSITY
    tcl = os.path.join(arguments.out, "floorplan.tcl")
    slice_plan.write_outline(os.path.join(arguments.out, "outline.mk"), floorplan)
    slice_plan.write_tcl(tcl, slice_floorplan, trie_size, rule_size)

    with open(tcl) as text:
        body = text.read()
    body = body.replace("of the pce slice", "of the pce_c28 derivative")
    east_rules = f"[lrange $rules {BAND_RULES // 2} end]"
    if east_rules not in body:
        sys.exit("floorplan: the slice's writer no longer places the east rule column by range")
    body = body.replace(east_rules, f"[lrange $rules {BAND_RULES // 2} {BAND_RULES - 1}]")

    # Seventh rule SRAM, the last by name, in the east column
    action_line = f"place_column [macros_of {trie_master} {{{slice_plan.ACTION}}}]"
    seventh = (f"place_column [lrange $rules {BAND_RULES} end] {seventh_x:.3f} {seventh_orientation} "
               f"{{{' '.join(f'{y:.3f}' for y in seventh_bottoms)}}}")
    body = body.replace(action_line, seventh + "\n" + action_line, 1)

    # The router's macro step keeps cells off the macros by their halos only
    # where it judges the die crowded. The halos are set here as soft
    # blockages instead, as in pce_c16.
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

    # Gap of the east column, as wide as the action SRAM. West of it the
    # rows stay open beside the seventh SRAM's read pins.
    trie_width, trie_height = trie_size
    action_x, _, action_bottoms = floorplan["columns"]["action"]
    action_top = action_bottoms[0] + trie_height
    east_gap = (f"create_blockage -region {{{action_x - HALO:.3f} {action_top:.3f} "
                f"{action_x + trie_width + HALO:.3f} {seventh_bottoms[0]:.3f}}} -soft")
    band_comment = "# The comparator band keeps room for hold buffers on the SRAM inputs"
    body = body.replace("\n\n" + band_comment, "\n" + east_gap + "\n\n" + band_comment, 1)
    body = body.replace(band_comment + " and\n# for the cells of a later change.", band_comment + ".")

    with open(tcl, "w") as out:
        out.write(body)

    summary = os.path.join(arguments.out, "floorplan.txt")
    slice_plan.write_summary(summary, floorplan, areas)
    with open(summary, "a") as out:
        out.write(f"\nrule column     {floorplan['rule_column']:.2f} um, two halos at each end and between\n")
        out.write(f"east column     {floorplan['east_column']:.2f} um, action SRAM below the seventh rule SRAM\n")
        crossing_area = areas.get("crossing", 0.0)
        rows = (floorplan["widths"]["crossing"] - 2 * HALO) * floorplan["height"]
        out.write(f"crossing rows   {rows:.0f} um2, {crossing_area:.1f} um2 of the seventh SRAM's cells\n")


if __name__ == "__main__":
    main()
