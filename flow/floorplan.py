#!/usr/bin/env python3
# ==========================================================================
# floorplan.py : outline, macro columns and pins from the data flow
# ==========================================================================

import argparse
import glob
import gzip
import math
import os
import re
import sys
from collections import defaultdict

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

UTILIZATION = 0.50          # cells and macros over the core
ASPECT = 1.5                # core width over height
CORE_MARGIN = 2.16          # die edge to core, 8 rows and 40 sites
HALO = 2.16                 # keep-out around every macro
BAND_DENSITY = 50           # cell density cap in the comparator band, percent
PIN_MARGIN = 0.10           # share of an edge kept free of pins at each end
PIN_PITCH_MIN = 0.384       # eight M4 tracks between pins

ROW = 0.270
SITE = 0.054
MACRO_X_GRID = 0.432        # sites and M5 tracks
MACRO_Y_GRID = 0.048        # M4 tracks, so macro pins sit on tracks

TRIE_MASTER = "fakeram_256x64"
RULE_MASTER = "fakeram7_64x256"

# Regions west to east. A register or macro belongs to the first region whose
# pattern matches its name, and a gate to the region of the registers that it
# drives. The channels between the macro columns get widths in proportion to
# the cell area of their regions.
REGIONS = [
    ("ingress", r"^(u_ingress|u_source_trie|u_source_ports|u_destination_ports|u_protocols|u_slot_t1|u_reset_tree)"),
    ("destination", r"^(u_destination_trie)"),
    ("band", r"^(u_rule_array|g_rule_read|g_match|u_rule_match|u_priority|g_tree_stage|u_slot_r8|u_slot_r9|u_slot_c10)"),
    ("egress", r"^(u_action|u_slot_a13|res_)"),
]

# Macro roles, found in the database by master and hierarchy.
SOURCE_TRIE = "u_source_trie.*"
DESTINATION_TRIE = "u_destination_trie.*"
ACTION = "u_action.*"
RULES = "u_rule_array.*"


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

def read_liberty(paths):
    """Area, output pins and whether it is sequential, for each cell."""
    cells = {}
    for path in paths:
        with open_text(path) as text:
            chunks = re.split(r"\n\s*cell\s*\(", text.read())
        for chunk in chunks[1:]:
            name = re.match(r"\s*\"?(\w+)", chunk).group(1)
            head = re.split(r"\n\s*(?:pin|bus)\s*\(", chunk, maxsplit=1)[0]
            area = re.search(r"\barea\s*:\s*([\d.]+)", head)
            outputs = set()
            for pin, body in re.findall(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.{0,400})", chunk, re.S):
                if re.search(r"direction\s*:\s*\"?output", body):
                    outputs.add(pin)
            sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|memory)\b", chunk) is not None
            cells[name] = {"area": float(area.group(1)) if area else 0.0, "outputs": outputs, "sequential": sequential}
    return cells


def read_macro_size(lef_path):
    with open(lef_path) as text:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read())
    return float(found.group(1)), float(found.group(2))


def read_netlist(path):
    """Instances as (master, name, {pin: net})."""
    with open(path) as text:
        body = text.read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    instances = []
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            connections[pin] = net.strip()
        instances.append((master, name.lstrip("\\"), connections))
    return instances


# --------------------------------------------------------------------------
# Cell area by region
# --------------------------------------------------------------------------

def region_areas(instances, cells, scan_twins):
    patterns = [(region, re.compile(expression)) for region, expression in REGIONS]

    def region_of_name(name):
        for region, expression in patterns:
            if expression.search(name):
                return region
        return None

    drivers = {}
    for index, (master, name, pins) in enumerate(instances):
        outputs = cells.get(master, {}).get("outputs", set())
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = index

    # Registers and macros by name. A gate then takes the region of the
    # nearest register that it feeds, found backwards from all of them at once.
    region = {}
    frontier = []
    for index, (master, name, pins) in enumerate(instances):
        if cells.get(master, {}).get("sequential"):
            region[index] = region_of_name(name) or "spread"
            frontier.append(index)
    for net, index in drivers.items():
        if net.startswith("res_") and index not in region:
            region[index] = "egress"
            frontier.append(index)
    while frontier:
        following = []
        for index in frontier:
            master, name, pins = instances[index]
            outputs = cells.get(master, {}).get("outputs", set())
            for pin, net in pins.items():
                driver = drivers.get(net)
                if pin in outputs or driver is None or driver in region:
                    continue
                region[driver] = region[index]
                following.append(driver)
        frontier = following

    areas = defaultdict(float)
    for index, (master, name, pins) in enumerate(instances):
        cell = cells.get(master)
        if cell is None or master in (TRIE_MASTER, RULE_MASTER):
            continue
        area = cell["area"]
        if master in scan_twins:
            area = cells[scan_twins[master]]["area"]
        areas[region.get(index, "spread")] += area
    return areas


# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

def plan(areas, trie_size, rule_size, rule_count):
    cell_area = sum(areas.values())
    trie_width, trie_height = trie_size
    rule_width, rule_height = rule_size
    macro_area = 7 * trie_width * trie_height + rule_count * rule_width * rule_height

    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), ROW)

    # A netlist too small for its macros gets the least core that holds the
    # tallest column with a halo between its macros, at lower utilization.
    west_rules = (rule_count + 1) // 2
    east_rules = rule_count - west_rules
    column_height = max(3 * trie_height + 4 * 2 * HALO, west_rules * rule_height + (west_rules + 1) * 2 * HALO)
    if column_height > height:
        print(f"floorplan: the core grows from {height:.1f} to {column_height:.1f} um to hold the tallest column",
              file=sys.stderr)
        height = snap(column_height + ROW / 2, ROW)
    width = snap(height * ASPECT, SITE)

    # Channels between the columns, west to east.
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
    least = 4 * HALO + 4.0
    free = width - fixed - least * len(channels)
    if free < 0:
        sys.exit("floorplan: the macro columns do not fit the core width")
    total = sum(share.values())
    widths = {name: least + free * share[name] / total for name in channels}

    x = 0.0
    place = {}
    for name, span in [("ingress", widths["ingress"]),
                       ("source", trie_width), ("gap", 2 * HALO), ("destination_trie", trie_width),
                       ("destination", widths["destination"]),
                       ("west_rules", rule_width), ("band", widths["band"]), ("east_rules", rule_width),
                       ("crossing", widths["crossing"]), ("action", trie_width), ("egress", widths["egress"])]:
        place[name] = x
        x += span

    def stack(count, size):
        gap = (height - count * size) / (count + 1)
        return [snap_down(CORE_MARGIN + gap + index * (size + gap), MACRO_Y_GRID) for index in range(count)]

    columns = {
        "source": (snap(CORE_MARGIN + place["source"], MACRO_X_GRID), "R0", stack(3, trie_height)),
        "destination_trie": (snap(CORE_MARGIN + place["destination_trie"], MACRO_X_GRID), "MY", stack(3, trie_height)),
        "west_rules": (snap(CORE_MARGIN + place["west_rules"], MACRO_X_GRID), "MY", stack(west_rules, rule_height)),
        "east_rules": (snap(CORE_MARGIN + place["east_rules"], MACRO_X_GRID), "R0", stack(east_rules, rule_height)),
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
        "widths": widths, "columns": columns, "band": band,
    }


def gaps(bottoms, size):
    return [(bottoms[index] + size, bottoms[index + 1]) for index in range(len(bottoms) - 1)]


TCL_HEAD = """\
# ==========================================================================
# floorplan.tcl : macros, halos, blockages and pins of the pce slice
# ==========================================================================

# Written by flow/floorplan.py from the synthesized netlist.

# Macros of one master whose names match, in name order
proc macros_of { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Stacks a column from north to south and fixes each macro
proc place_column { macros x orientation bottoms } {
  if { [llength $macros] != [llength $bottoms] } {
    error "floorplan: [llength $macros] macros for [llength $bottoms] places at x $x"
  }
  foreach inst $macros y [lreverse $bottoms] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set_macro_halo -macro_name [$inst getName] -halo {HALO HALO}
  }
}

# Spreads ports along an edge, in the order given
proc place_edge { names layer edge low high } {
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list DIE_WIDTH $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus { name width } {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\\[$bit\\]"
  }
  return $names
}
"""


def read_pins(def_path, names):
    """Layer and placed origin of each named pin of a placed DEF, in microns."""
    with open(def_path) as text:
        body = text.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", body).group(1))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", body, re.M | re.S).group(1)
    pins = {}
    for chunk in section.split(";")[:-1]:
        found = re.search(r"-\s+(\S+)", chunk)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        if name not in names:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\w+)", chunk).group(1)
        x, y = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk).groups()
        pins[name] = (layer, int(x) / units, int(y) / units)
    missing = sorted(set(names) - set(pins))
    if missing:
        sys.exit(f"floorplan: {len(missing)} pins not placed in {def_path}, {missing[0]} first")
    return pins


def write_tcl(path, floorplan, trie_size, rule_size, scan_pins=None):
    trie_width, trie_height = trie_size
    rule_width, rule_height = rule_size
    width = floorplan["width"] + 2 * CORE_MARGIN
    height = floorplan["height"] + 2 * CORE_MARGIN
    columns = floorplan["columns"]
    lines = [TCL_HEAD.replace("DIE_WIDTH", f"{width:.3f}").replace("HALO", str(HALO))]
    add = lines.append

    def column(pattern, key):
        x, orientation, bottoms = columns[key]
        add(f"place_column {pattern} {x:.3f} {orientation} {{{' '.join(f'{y:.3f}' for y in bottoms)}}}")

    add("# " + "-" * 74)
    add("# Macro columns, west to east")
    add("# " + "-" * 74)
    add("")
    column(f"[macros_of {TRIE_MASTER} {{{SOURCE_TRIE}}}]", "source")
    column(f"[macros_of {TRIE_MASTER} {{{DESTINATION_TRIE}}}]", "destination_trie")
    add(f"set rules [macros_of {RULE_MASTER} {{{RULES}}}]")
    west = len(columns["west_rules"][2])
    column(f"[lrange $rules 0 {west - 1}]", "west_rules")
    column(f"[lrange $rules {west} end]", "east_rules")
    column(f"[macros_of {TRIE_MASTER} {{{ACTION}}}]", "action")
    add("")

    add("# " + "-" * 74)
    add("# Placement blockages")
    add("# " + "-" * 74)
    add("")
    add("# The gaps between stacked SRAMs are routing channels, so the placer keeps")
    add("# cells out of them at first.")
    trie_left = columns["source"][0] - HALO
    trie_right = columns["destination_trie"][0] + trie_width + HALO
    for bottom, top in gaps(columns["source"][2], trie_height):
        add(f"create_blockage -region {{{trie_left:.3f} {bottom:.3f} {trie_right:.3f} {top:.3f}}} -soft")
    for key in ("west_rules", "east_rules"):
        left = columns[key][0] - HALO
        right = columns[key][0] + rule_width + HALO
        for bottom, top in gaps(columns[key][2], rule_height):
            add(f"create_blockage -region {{{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}}} -soft")
    add("")
    add("# The comparator band keeps room for hold buffers on the SRAM inputs and")
    add("# for the cells of a later change.")
    band_left, band_right = floorplan["band"]
    add(f"create_blockage -region {{{band_left:.3f} {CORE_MARGIN:.3f} {band_right:.3f} "
        f"{CORE_MARGIN + floorplan['height']:.3f}}} -max_density {BAND_DENSITY}")
    add("")

    add("# " + "-" * 74)
    add("# Pins")
    add("# " + "-" * 74)
    add("")
    margin = PIN_MARGIN * height
    if (height - 2 * margin) / 129 < PIN_PITCH_MIN:
        sys.exit("floorplan: the key bus does not fit the west edge")
    add("# Key bus on the west edge, result bus on the east edge")
    add(f"place_edge [concat [bus key_data 128] key_valid] M4 west {margin:.3f} {height - margin:.3f}")
    add(f"place_edge [concat [bus res_data 64] res_valid] M4 east {margin:.3f} {height - margin:.3f}")
    add("")

    # The clock and reset pins go to the channel nearest the die's centre
    # line, so that their first cells do not lie under a macro.
    centre = width / 2
    for left, right in sorted((x - HALO, x + size + HALO) for x, size in floorplan["spans"]):
        if left < centre < right:
            centre = left - 1.0 if centre - left < right - centre else right + 1.0
    add("# Clock and reset at the south centre")
    add(f"place_edge {{rst_n clk}} M5 south {centre - 1.0:.3f} {centre + 1.0:.3f}")
    add("")
    if scan_pins is None:
        add("# Scan ports go on the south edge once the chains are stitched by place.")
        add(f"set_io_pin_constraint -pin_names [concat scan_en [bus scan_in 8] [bus scan_out 8]] "
            f"-region bottom:{margin:.3f}-{width - margin:.3f}")
    else:
        add("# Scan ports where the reference layout has them")
        for name, (layer, x, y) in sorted(scan_pins.items()):
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            add(f"place_pin -pin_name {escaped} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    add("")

    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_outline(path, floorplan):
    width = floorplan["width"]
    height = floorplan["height"]
    lines = [
        "# " + "=" * 74,
        "# outline.mk : outline and halos written by flow/floorplan.py",
        "# " + "=" * 74,
        "",
        f"export DIE_AREA  = 0 0 {width + 2 * CORE_MARGIN:.3f} {height + 2 * CORE_MARGIN:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {width + CORE_MARGIN:.3f} {height + CORE_MARGIN:.3f}",
        f"export MACRO_ROWS_HALO_X = {HALO}",
        f"export MACRO_ROWS_HALO_Y = {HALO}",
        f"export MACRO_PLACE_HALO  = {HALO} {HALO}",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_summary(path, floorplan, areas, outline_netlist=None):
    width = floorplan["width"]
    height = floorplan["height"]
    cell_area = sum(areas.values())
    lines = [
        f"core            {width:.3f} x {height:.3f} um",
        f"die             {width + 2 * CORE_MARGIN:.3f} x {height + 2 * CORE_MARGIN:.3f} um",
        f"cell area       {cell_area:.1f} um2 (with scan flops)",
        f"macro area      {floorplan['macro_area']:.1f} um2",
        f"utilization     {100 * (cell_area + floorplan['macro_area']) / (width * height):.1f} %",
    ]
    if outline_netlist:
        lines.append(f"outline from    {outline_netlist}, {floorplan['cell_area']:.1f} um2 of cells")
    lines += [
        "",
        "region          cell area (um2)",
    ]
    for name, area in sorted(areas.items(), key=lambda item: str(item[0])):
        lines.append(f"{str(name):15s} {area:10.1f}")
    lines.append("")
    lines.append("channel         width (um)")
    for name, span in floorplan["widths"].items():
        lines.append(f"{name:15s} {span:10.2f}")
    lines.append("")
    lines.append("column          x (um)  orientation  bottoms (um)")
    for name, (x, orientation, bottoms) in floorplan["columns"].items():
        lines.append(f"{name:15s} {x:7.3f}  {orientation:11s}  {' '.join(f'{y:.2f}' for y in bottoms)}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Floorplan of the pce slice")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline-netlist",
                        help="netlist whose region areas fix the outline, channels and macros (default: --netlist)")
    parser.add_argument("--pin-def", help="placed DEF whose scan pin positions are kept")
    arguments = parser.parse_args()

    libraries = sorted(glob.glob(os.path.join(arguments.platform, "lib/NLDM/asap7sc7p5t_*_SS_*.lib*")))
    libraries += [os.path.join(arguments.platform, f"lib/NLDM/{name}.lib") for name in (TRIE_MASTER, RULE_MASTER)]
    cells = read_liberty(libraries)
    trie_size = read_macro_size(os.path.join(arguments.platform, f"lef/{TRIE_MASTER}.lef"))
    rule_size = read_macro_size(os.path.join(arguments.platform, f"lef/{RULE_MASTER}.lef"))

    # Plain flops become their scan twins after the floorplan.
    scan_twins = {}
    for name in cells:
        found = re.match(r"DFFHQN(x\d)_(ASAP7_75t_\w+)$", name)
        if found and f"SDFH{found.group(1)}_{found.group(2)}" in cells:
            scan_twins[name] = f"SDFH{found.group(1)}_{found.group(2)}"

    instances = read_netlist(arguments.netlist)
    rule_count = sum(1 for master, name, pins in instances if master == RULE_MASTER)
    trie_count = sum(1 for master, name, pins in instances if master == TRIE_MASTER)
    if trie_count != 7 or rule_count not in (4, 5, 6):
        sys.exit(f"floorplan: expected 7 {TRIE_MASTER} and 4 to 6 {RULE_MASTER}, found {trie_count} and {rule_count}")

    areas = region_areas(instances, cells, scan_twins)
    outline_areas = areas
    if arguments.outline_netlist:
        outline_areas = region_areas(read_netlist(arguments.outline_netlist), cells, scan_twins)
    floorplan = plan(outline_areas, trie_size, rule_size, rule_count)
    scan_pins = None
    if arguments.pin_def:
        names = ["scan_en"] + [f"scan_{kind}[{bit}]" for kind in ("in", "out") for bit in range(8)]
        scan_pins = read_pins(arguments.pin_def, names)

    os.makedirs(arguments.out, exist_ok=True)
    write_outline(os.path.join(arguments.out, "outline.mk"), floorplan)
    write_tcl(os.path.join(arguments.out, "floorplan.tcl"), floorplan, trie_size, rule_size, scan_pins)
    write_summary(os.path.join(arguments.out, "floorplan.txt"), floorplan, areas, arguments.outline_netlist)


if __name__ == "__main__":
    main()
