# ==========================================================================
# match_reserve.tcl : match-net reserve kept by threshold swaps
# ==========================================================================

# The base keeps MATCH_RESERVE of setup slack at SS on every path through
# the match nets, which the fragment-rule revision spends. Routing and hold
# repair take no account of it, so cells on the paths that fall short are
# swapped to their SLVT twins here, on the routed design. The twins share
# the footprint and pins, so no cell moves and no wire changes. The
# revision's own final step leaves its base's cells as they are.
if { $::env(FLOW_VARIANT) ne "base" || ![info exists ::env(MATCH_RESERVE)] } {
  return
}
set target [expr {$::env(MATCH_RESERVE) + $::env(MATCH_RESERVE_MARGIN)}]

# The reserve is judged in func mode with the tree as built, as the
# match-net check judges it, and the flow's constraints are read back after.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_match_reserve.spef
read_spef $::env(RESULTS_DIR)/6_0_match_reserve.spef
set built [info exists ::clock_tree_built]
set ::clock_tree_built 1
read_sdc $::env(MATCH_SDC)
set_propagated_clock [all_clocks]

set match_nets [get_nets {match[*]}]
if { [llength $match_nets] == 0 } {
  error "match_reserve: no match nets"
}

proc match_short_paths { nets target } {
  return [find_timing_paths -path_delay max -through $nets -slack_max $target \
    -group_path_count 1000 -endpoint_path_count 10 -sort_by_slack]
}

proc match_worst_slack { nets } {
  set path [lindex [find_timing_paths -path_delay max -through $nets] 0]
  return [get_property $path slack]
}

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
puts [format "match_reserve: worst %.1f ps through the match nets, aim %.1f ps" [match_worst_slack $match_nets] $target]

# Logic cells on the short paths. Flops, clock gates, spares and hold
# buffers keep their threshold.
for { set round 1 } { $round <= 6 } { incr round } {
  set paths [match_short_paths $match_nets $target]
  if { [llength $paths] == 0 } {
    break
  }
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [catch { get_full_name [get_cells -of_objects $pin] } name] } {
        continue
      }
      dict set candidates $name 1
    }
  }
  set count 0
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [string match spare_* $name] || [string match hold* $name] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour] } {
      continue
    }
    if { [regexp {^(DFF|SDF|ICG|TIE|FILL|TAP|DECAP)} $base] } {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if { $twin eq "NULL" } {
      continue
    }
    replace_cell $name ${base}_ASAP7_75t_SL
    incr count
  }
  incr swapped $count
  puts [format "match_reserve: round %d, %d paths under %.1f ps, %d cells swapped, worst %.1f ps" \
    $round [llength $paths] $target $count [match_worst_slack $match_nets]]
  if { $count == 0 } {
    break
  }
}

set worst [match_worst_slack $match_nets]
set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
puts [format "match_reserve: %d cells swapped to SLVT, worst %.1f ps through the match nets, hold %.1f ps" \
  $swapped $worst $hold]
if { $hold < 0 } {
  error [format "match_reserve: the swaps broke hold (%.1f ps)" $hold]
}
if { !$built } {
  unset ::clock_tree_built
}
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
if { $worst < $::env(MATCH_RESERVE) } {
  error [format "match_reserve: %.1f ps through the match nets, under %s ps" $worst $::env(MATCH_RESERVE)]
}
