#!/usr/bin/env python3
# ==========================================================================
# floorplan.py : outline and macro columns of the wide-trie derivative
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

TRIE_MASTER = "fakeram_256x128"
ACTION_MASTER = slice_plan.TRIE_MASTER
RULE_MASTER = slice_plan.RULE_MASTER
TRIE_LEVELS = 3
RULE_SRAMS = 6
LEAST_CHANNEL = 4 * HALO + 4.0

# --------------------------------------------------------------------------
# Channel budget, macro edge to macro edge
# --------------------------------------------------------------------------

# The ingress, the band, the crossing and the egress keep pce_lp's placed
# widths, so the trie region takes all of the extra width.
INGRESS = 38.45
BAND = 33.70
CROSSING = 12.97
EGRESS = 13.30

# Trie sub-columns west to east, with the orientation of both levels in
# each. Level 1 faces east and level 2 west, so that level 1's read pins,
# its entry stage and level 2's address pins share the level channel, where
# level 2's entry stage is too. Level 3 faces east into the destination
# channel, which holds its entry stage, the T7 codes and the bucket address
# that goes on to the rule SRAMs. The pinless edges of levels 2 and 3 are
# two halos apart.
SUB_COLUMNS = [("level_1", "MY"), ("level_2", "R0"), ("level_3", "MY")]

# M5 strap pairs of the slice's grid, by the centre of the VSS strap and of
# the VDD strap from the core's west edge, and the strap width. A macro's
# supply bars stop 0.048 um inside its edges, and its rows at its halo.
STRAP_PITCH = 5.4
STRAP_CENTRES = (0.30, 0.492)
STRAP_WIDTH = 0.12
BAR_INSET = 0.048
VIA_WIDTH = 0.096

# Regions west to east. The first two levels of both translators are
# counted in the level channel, their third levels in the destination
# channel.
REGIONS = [
    ("ingress", r"^(u_ingress|u_source_ports|u_destination_ports|u_protocols|u_slot_t1|u_reset_tree)"),
    ("levels", r"^u_(source|destination)_trie\.g_level\[[01]\]"),
    ("destination", r"^u_(source|destination)_trie"),
    ("band", dict(slice_plan.REGIONS)["band"]),
    ("egress", dict(slice_plan.REGIONS)["egress"]),
]


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

def clear_of_straps(x, width):
    """Whether every M5 strap meets the macro's supply bars with room for a
    via or not at all, and lies wholly on one side of each row end."""
    bars = (x + BAR_INSET, x + width - BAR_INSET)
    row_ends = (x - HALO, x + width + HALO)
    start = math.floor((x - HALO - CORE_MARGIN) / STRAP_PITCH) - 1
    stop = math.ceil((x + width + HALO - CORE_MARGIN) / STRAP_PITCH) + 1
    for index in range(start, stop + 1):
        for centre in STRAP_CENTRES:
            left = CORE_MARGIN + centre + index * STRAP_PITCH - STRAP_WIDTH / 2
            right = left + STRAP_WIDTH
            overlap = min(right, bars[1]) - max(left, bars[0])
            if 1e-6 < overlap < VIA_WIDTH - 1e-6:
                return False
            if any(left + 1e-6 < end < right - 1e-6 for end in row_ends):
                return False
    return True


def nudged(x, width, steps):
    """The first of the grid steps from x that keeps the macro clear of the
    straps, or x where none does."""
    for step in steps:
        moved = round(x + step * MACRO_X_GRID, 4)
        if clear_of_straps(moved, width):
            return moved
    return x


def plan(areas, trie_size, action_size, rule_size):
    cell_area = sum(areas.values())
    trie_width, trie_height = trie_size
    action_width, action_height = action_size
    rule_width, rule_height = rule_size
    macro_area = (2 * TRIE_LEVELS * trie_width * trie_height + action_width * action_height
                  + RULE_SRAMS * rule_width * rule_height)

    # A sub-column of two trie SRAMs, with a halo below, two between and one
    # above, is taller than the core that utilization alone gives, so it
    # sets the height unless the cells need more.
    core_area = (cell_area + macro_area) / slice_plan.UTILIZATION
    height = snap(math.sqrt(core_area / slice_plan.ASPECT), ROW)
    stack_height = 2 * trie_height + 4 * HALO
    rule_column = 3 * rule_height + 4 * 2 * HALO
    tallest = max(stack_height, rule_column)
    if tallest > height:
        height = round(math.ceil(tallest / ROW - 1e-9) * ROW, 4)
    width = snap(height * slice_plan.ASPECT, SITE)

    # The level and destination channels share what the fixed columns and
    # channels leave, by the cell area of their regions, each at least the
    # slice's narrowest channel.
    fixed = (INGRESS + TRIE_LEVELS * trie_width + 2 * HALO + 2 * rule_width + BAND + CROSSING
             + action_width + EGRESS)
    shared = width - fixed
    if shared < 2 * LEAST_CHANNEL:
        sys.exit(f"floorplan: {shared:.2f} um is left for the level and destination channels")
    levels_area = areas.get("levels", 0.0)
    destination_area = areas.get("destination", 0.0)
    trie_area = levels_area + destination_area
    levels_share = levels_area / trie_area if trie_area else 0.5
    levels_width = LEAST_CHANNEL + (shared - 2 * LEAST_CHANNEL) * levels_share

    # West edges of the columns, each snapped to the macro grid from the
    # one before, so that every channel keeps its width to the grid step.
    # A trie or action SRAM whose edge would cut an M5 strap moves by a grid
    # step or two, so that pdngen drops no via at its supply bars or at the
    # ends of the rows beside it. Level 3 moves east alone, to keep the two
    # halos between it and level 2.
    either = (0, 1, -1, 2, -2)
    x = {}
    x["level_1"] = nudged(snap(CORE_MARGIN + INGRESS, MACRO_X_GRID), trie_width, either)
    x["level_2"] = nudged(snap(x["level_1"] + trie_width + levels_width, MACRO_X_GRID), trie_width, either)
    x["level_3"] = nudged(snap(x["level_2"] + trie_width + 2 * HALO, MACRO_X_GRID), trie_width, (0, 1, 2))
    east_rules_edge = CORE_MARGIN + width - EGRESS - action_width - CROSSING - rule_width
    x["east_rules"] = snap(east_rules_edge, MACRO_X_GRID)
    x["west_rules"] = snap(x["east_rules"] - BAND - rule_width, MACRO_X_GRID)
    x["action"] = nudged(snap(x["east_rules"] + rule_width + CROSSING, MACRO_X_GRID), action_width, either)
    if x["west_rules"] - x["level_3"] - trie_width < LEAST_CHANNEL - MACRO_X_GRID:
        sys.exit("floorplan: the destination channel is narrower than the slice's least channel")

    # Two trie SRAMs a sub-column, the source level above the destination
    # level, with what the rows leave over the stack shared out as the halos
    # are.
    spare = height - 2 * trie_height - 4 * HALO
    lower = snap_down(CORE_MARGIN + HALO + spare / 4, MACRO_Y_GRID)
    upper = snap(lower + trie_height + 2 * HALO + spare / 2, MACRO_Y_GRID)
    stack_bottoms = [lower, upper]

    def stack(count, size):
        gap = (height - count * size) / (count + 1)
        return [snap_down(CORE_MARGIN + gap + index * (size + gap), MACRO_Y_GRID) for index in range(count)]

    columns = {}
    for name, orientation in SUB_COLUMNS:
        columns[name] = (x[name], orientation, stack_bottoms)
    columns["west_rules"] = (x["west_rules"], "MY", stack(3, rule_height))
    columns["east_rules"] = (x["east_rules"], "R0", stack(3, rule_height))
    columns["action"] = (x["action"], "R0", [snap_down(CORE_MARGIN + (height - action_height) / 2, MACRO_Y_GRID)])

    right = CORE_MARGIN + width
    widths = {
        "ingress": x["level_1"] - CORE_MARGIN,
        "levels": x["level_2"] - x["level_1"] - trie_width,
        "trie_gap": x["level_3"] - x["level_2"] - trie_width,
        "destination": x["west_rules"] - x["level_3"] - trie_width,
        "band": x["east_rules"] - x["west_rules"] - rule_width,
        "crossing": x["action"] - x["east_rules"] - rule_width,
        "egress": right - x["action"] - action_width,
    }
    spans = [(x[name], trie_width) for name, _ in SUB_COLUMNS]
    spans += [(x["west_rules"], rule_width), (x["east_rules"], rule_width), (x["action"], action_width)]
    band = (x["west_rules"] + rule_width + HALO, x["east_rules"] - HALO)
    return {
        "spans": spans,
        "width": width, "height": height, "cell_area": cell_area, "macro_area": macro_area,
        "widths": widths, "columns": columns, "band": band,
        "stack_height": stack_height, "rule_column": rule_column,
    }


# --------------------------------------------------------------------------
# Trie sub-columns
# --------------------------------------------------------------------------

def trie_tcl(floorplan, trie_size):
    trie_width, trie_height = trie_size
    columns = floorplan["columns"]
    lines = [
        "# Trie SRAMs by level, in walk order west to east. Each sub-column holds",
        "# a source level above the same destination level.",
        f"set source_levels [macros_of {TRIE_MASTER} {{{slice_plan.SOURCE_TRIE}}}]",
        f"set destination_levels [macros_of {TRIE_MASTER} {{{slice_plan.DESTINATION_TRIE}}}]",
        f"if {{ [llength $source_levels] != {TRIE_LEVELS} || [llength $destination_levels] != {TRIE_LEVELS} }} {{",
        f"  error \"floorplan: [llength $source_levels] source and [llength $destination_levels] destination "
        f"trie SRAMs, not {TRIE_LEVELS} each\"",
        "}",
    ]
    for level, (name, _) in enumerate(SUB_COLUMNS):
        x, orientation, bottoms = columns[name]
        lines.append(f"place_column [list [lindex $source_levels {level}] [lindex $destination_levels {level}]] "
                     f"{x:.3f} {orientation} {{{' '.join(f'{y:.3f}' for y in bottoms)}}}")
    blockages = [
        "# The gaps between stacked SRAMs are routing channels, so the placer keeps",
        "# cells out of them at first. The gaps of levels 2 and 3 form one channel.",
    ]
    level_1 = columns["level_1"]
    level_2 = columns["level_2"]
    level_3 = columns["level_3"]
    for left, right, bottoms in ((level_1[0] - HALO, level_1[0] + trie_width + HALO, level_1[2]),
                                 (level_2[0] - HALO, level_3[0] + trie_width + HALO, level_2[2])):
        for bottom, top in slice_plan.gaps(bottoms, trie_height):
            blockages.append(f"create_blockage -region {{{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}}} -soft")
    return "\n".join(lines), "\n".join(blockages)


def main():
    parser = argparse.ArgumentParser(description="Floorplan of the wide-trie derivative")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = (TRIE_MASTER, ACTION_MASTER, RULE_MASTER)
    libraries = sorted(slice_plan.glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    libraries += [os.path.join(arguments.platform, f"lib/NLDM/{name}.lib") for name in masters]
    cells = slice_plan.read_liberty(libraries)
    trie_size, action_size, rule_size = (
        slice_plan.read_macro_size(os.path.join(arguments.platform, f"lef/{name}.lef")) for name in masters)

    scan_twins = {}
    for name in cells:
        found = re.match(r"DFFHQN(x\d)_(ASAP7_75t_\w+)$", name)
        if found and f"SDFH{found.group(1)}_{found.group(2)}" in cells:
            scan_twins[name] = f"SDFH{found.group(1)}_{found.group(2)}"

    instances = slice_plan.read_netlist(arguments.netlist)
    counts = {master: sum(1 for instance in instances if instance[0] == master) for master in masters}
    expected = {TRIE_MASTER: 2 * TRIE_LEVELS, ACTION_MASTER: 1, RULE_MASTER: RULE_SRAMS}
    if counts != expected:
        sys.exit(f"floorplan: expected {expected}, found {counts}")

    # The slice's region areas leave out its own two SRAM masters, so the
    # trie SRAM's area is taken off here.
    slice_plan.REGIONS[:] = REGIONS
    cells[TRIE_MASTER]["area"] = 0.0
    areas = slice_plan.region_areas(instances, cells, scan_twins)
    floorplan = plan(areas, trie_size, action_size, rule_size)

    # The slice's writer places the rule columns, the action SRAM, the pins
    # and the band's cap. Its trie columns hold no SRAM here and are
    # replaced by the sub-columns.
    slice_columns = {name: value for name, value in floorplan["columns"].items() if not name.startswith("level_")}
    level_1_x = floorplan["columns"]["level_1"][0]
    slice_columns["source"] = (level_1_x, "R0", [])
    slice_columns["destination_trie"] = (level_1_x, "MY", [])
    slice_floorplan = dict(floorplan, columns=slice_columns)

    os.makedirs(arguments.out, exist_ok=True)
    tcl = os.path.join(arguments.out, "floorplan.tcl")
    slice_plan.write_outline(os.path.join(arguments.out, "outline.mk"), floorplan)
    slice_plan.write_tcl(tcl, slice_floorplan, action_size, rule_size)

    outline = os.path.join(arguments.out, "outline.mk")
    with open(outline) as text:
        header = text.read()
    with open(outline, "w") as out:
        out.write(header.replace("flow/floorplan.py", "flow/wt/floorplan.py"))

    with open(tcl) as text:
        body = text.read()
    body = body.replace("of the pce slice", "of the pce_wt derivative")
    body = body.replace("# Written by flow/floorplan.py", "# Written by flow/wt/floorplan.py")
    sub_columns, trie_gaps = trie_tcl(floorplan, trie_size)
    empty_columns = "".join(
        f"place_column [macros_of {ACTION_MASTER} {{{pattern}}}] {level_1_x:.3f} {orientation} {{}}\n"
        for pattern, orientation in ((slice_plan.SOURCE_TRIE, "R0"), (slice_plan.DESTINATION_TRIE, "MY")))
    if empty_columns not in body:
        sys.exit("floorplan: the slice's writer no longer places the trie columns as expected")
    body = body.replace(empty_columns, sub_columns + "\n", 1)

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
             "",
             ""]
    gap_comment = "# The gaps between stacked SRAMs are routing channels, so the placer keeps\n# cells out of them at first.\n"
    if gap_comment not in body:
        sys.exit("floorplan: the slice's writer no longer blocks the gaps as expected")
    body = body.replace(gap_comment, "\n".join(halos) + trie_gaps + "\n", 1)
    band_comment = "# The comparator band keeps room for hold buffers on the SRAM inputs"
    body = body.replace(band_comment + " and\n# for the cells of a later change.", band_comment + ".")

    with open(tcl, "w") as out:
        out.write(body)

    summary = os.path.join(arguments.out, "floorplan.txt")
    slice_plan.write_summary(summary, floorplan, areas)
    with open(summary, "a") as out:
        out.write(f"\ntrie sub-column {floorplan['stack_height']:.2f} um, a halo below and above, two between\n")
        out.write(f"rule column     {floorplan['rule_column']:.2f} um, two halos at each end and between\n")
        for name in ("levels", "destination"):
            rows = (floorplan["widths"][name] - 2 * HALO) * floorplan["height"]
            out.write(f"{name + ' rows':15s} {rows:.0f} um2 for {areas.get(name, 0.0):.1f} um2 of cells\n")


if __name__ == "__main__":
    main()
