# ==========================================================================
# checks.tcl : constraints, macros and supplies of the placed design
# ==========================================================================

# Reads the placed design with one mode's constraints (CHECK_SDC), prints a
# line for each check and writes the mode's timing. Any failed check ends the
# session with an error.
set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "check FAIL: $message"
}

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Each object query of the constraints is wrapped, so that an empty result
# is caught while the file is read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if { [llength $found] == 0 } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode [file rootname [file tail $::env(CHECK_SDC)]]
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)

foreach query $unmatched {
  fail "$mode constraints: $query matches nothing"
}
if { [llength $unmatched] == 0 } {
  puts "check pass: every object that the $mode constraints name exists"
}

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

estimate_parasitics -placement
set setup_report $::env(LOG_DIR)/3_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
  -generated_clocks > $setup_report
set file [open $setup_report]
set text [read $file]
close $file
if { [regexp -line {^Warning: There (is|are) ([0-9]+) unconstrained} $text -> verb count] } {
  fail "$mode constraints: $count unconstrained endpoints"
} elseif { [regexp -line {^Warning:.*} $text line] } {
  fail "$mode constraints: $line"
} else {
  puts "check pass: $mode constraints leave no endpoint unconstrained"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    fail "macro $name is not fixed"
  }
  # A macro may be mirrored, since its pins stay on the same edge or the
  # opposite one, but never turned by a quarter.
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    fail "macro $name is turned to [$inst getOrient]"
  }
  if { $x % $grid || $y % $grid } {
    fail "macro $name lies off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check done: [llength $macros] macros"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "supply net $net: $message"
  }
}
if { $open_supplies == 0 } {
  puts "check pass: every supply pin is on its net"
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, with the derates and
# uncertainty of the constraints. In the flow's own mode the scan enable has
# a group of its own, so that its paths do not hide the functional ones.
if { $mode eq "flow" } {
  group_path -name scan_enable -from [get_ports scan_en]
}
set worst [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set hold_total [total_negative_slack -min -corner fast]

set out [open $::env(PROJECT_BUILD)/reports/place_timing_$mode.txt w]
puts $out "Timing of the placed design, $mode constraints, ideal clocks"
puts $out ""
puts $out [format "%-28s %10.1f ps" "setup WNS, slow corner" [expr {min($worst, 0)}]]
puts $out [format "%-28s %10.1f ps" "setup TNS, slow corner" $total]
puts $out [format "%-28s %10.1f ps" "worst setup slack" $worst]
puts $out [format "%-28s %10.1f ps" "hold WNS, fast corner" [expr {min($hold, 0)}]]
puts $out [format "%-28s %10.1f ps" "hold TNS, fast corner" $hold_total]
puts $out ""
puts $out "Worst setup paths at the slow corner, one for each endpoint"
puts $out [format "%-8s %-6s %-56s %s" slack stages start end]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1] {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" } {
      incr stages
    }
  }
  puts $out [format "%-8.1f %-6d %-56s %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  >> $::env(PROJECT_BUILD)/reports/place_timing_$mode.txt
puts "check note: $mode setup WNS [format %.1f [expr {min($worst, 0)}]] ps, TNS [format %.1f $total] ps at the slow corner"

if { [llength $failures] } {
  error "[llength $failures] flow checks failed"
}
