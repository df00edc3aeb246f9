# ==========================================================================
# path_classes.tcl : power-recovered slice's setup paths at SS by class
# ==========================================================================

# Sourced in a session whose design, constraints and parasitics are loaded,
# such as the flow's hook after global routing. The worst path to each
# endpoint under PATH_CLASSES_LIMIT ps of setup slack at the slow corner is
# put into the first class whose rule it meets, and each class is written
# with its count and worst slack to
# PROJECT_BUILD/reports/PATH_CLASSES_STAGE_path_classes.txt, followed by
# the worst setup slack at each SRAM clock gate's enable, whatever it is.

# With PATH_CLASSES_ODB set, the script loads that database itself, with
# the constraints PATH_CLASSES_SDC and the parasitics of PATH_CLASSES_SPEF,
# or of the placement where that is empty.
if { [info exists ::env(PATH_CLASSES_ODB)] } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(PATH_CLASSES_ODB)
  source $::env(LAYER_PARASITICS_FILE)
  read_sdc $::env(PATH_CLASSES_SDC)
  set_propagated_clock [all_clocks]
  if { $::env(PATH_CLASSES_SPEF) ne "" } {
    read_spef $::env(PATH_CLASSES_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(PATH_CLASSES_SDC)
  set_propagated_clock [all_clocks]
}

set limit $::env(PATH_CLASSES_LIMIT)
set stage $::env(PATH_CLASSES_STAGE)
set report_path $::env(PROJECT_BUILD)/reports/${stage}_path_classes.txt

# Classes in the order in which they are tried. Each rule names the
# startpoint, the endpoint or a net that the path passes, by pattern.
set classes {
  gate_enable {into an SRAM clock gate's enable}
  ports       {input or output port}
  rule_data   {into the first priority level: rule data through the comparators and fragment gates}
  sram_out    {from an SRAM output}
  readback    {into the C10 configuration field (read-back)}
  key_t1      {into the T1 slot from the key or the port tables}
  trie        {into a trie SRAM or a trie register (trie address and walk)}
  tree        {into a winner tree stage or the priority registers}
  rule_sram   {into a rule SRAM}
  other       {none of the above}
}

proc path_class { start end } {
  if { [string match "*u_sram_gate.u_cell/ENA" $end] } {
    return gate_enable
  }
  if { [string match "key_*" $start] || [string match "rst_n" $start] || [string match "scan_*" $start]
       || [string match "res_*" $end] || [string match "scan_out*" $end] } {
    return ports
  }
  if { [string match "*u_macro/*" $start] } {
    return sram_out
  }
  if { [string match "u_priority.g_level1*" $end] } {
    return rule_data
  }
  if { [string match "u_slot_c10.config_out*" $end] } {
    return readback
  }
  if { [string match "u_slot_t1.*" $end] } {
    return key_t1
  }
  if { [string match "u_source_trie.*" $end] || [string match "u_destination_trie.*" $end]
       || [string match "g_trie_stage*" $end] } {
    return trie
  }
  if { [string match "u_priority.*" $end] || [string match "g_tree_stage*" $end]
       || [string match "u_slot_c10.*" $end] || [string match "u_slot_r*" $end] } {
    return tree
  }
  if { [string match "u_rule_array.*u_macro*" $end] } {
    return rule_sram
  }
  return other
}

foreach {name text} $classes {
  set count($name) 0
  set worst($name) ""
  set example($name) ""
}

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set name [path_class $start $end]
  incr count($name)
  if { $worst($name) eq "" || $slack < $worst($name) } {
    set worst($name) $slack
    set example($name) "$start -> $end"
  }
}

set out [open $report_path w]
puts $out "Setup paths after $stage at the slow corner, the session's constraints, worst path to each endpoint"
puts $out "under $limit ps of slack, by class ([llength $ends] endpoints)"
puts $out ""
puts $out [format "%-10s %8s %10s  %s" class endpoints "worst ps" "worst path"]
foreach {name text} $classes {
  if { $count($name) == 0 } {
    puts $out [format "%-10s %8d %10s  %s" $name 0 - $text]
  } else {
    puts $out [format "%-10s %8d %10.1f  %s" $name $count($name) $worst($name) $example($name)]
  }
}
puts $out ""
puts $out "classes:"
foreach {name text} $classes {
  puts $out [format "  %-10s %s" $name $text]
}

# Each SRAM gate's enable, at any slack
puts $out ""
puts $out "SRAM clock gate enables at the slow corner:"
set gate_slacks {}
set gate_pins [lsort [lmap pin [get_pins -hierarchical *u_sram_gate.u_cell/ENA] { get_full_name $pin }]]
if { [llength $gate_pins] != 13 } {
  error "path_classes: [llength $gate_pins] SRAM gate enables found, not 13"
}
foreach pin $gate_pins {
  set path_end [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]]
  if { $path_end eq "" } {
    puts $out [format "  %-48s %10s" $pin unconstrained]
    continue
  }
  set slack [get_property $path_end slack]
  lappend gate_slacks $slack
  puts $out [format "  %-48s %10.1f" $pin $slack]
}
if { [llength $gate_slacks] } {
  puts $out [format "  %d enables, worst %.1f ps" [llength $gate_slacks] [tcl::mathfunc::min {*}$gate_slacks]]
}
close $out
puts "path_classes: [llength $ends] endpoints under $limit ps after $stage, report $report_path"
