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
#
# A derivative's script sets path_class_table, path_class_rules and
# gate_count before it sources this file. It may add per_instance, a list
# of {class label pins} whose lines give each instance's worst setup slack
# at those pins whatever it is, and gate_floor, a slack in ps under which
# the gate enables are counted.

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
file delete $report_path

# --------------------------------------------------------------------------
# Class table
# --------------------------------------------------------------------------

# Classes in the order in which they are written
if { ![info exists path_class_table] } {
  set path_class_table {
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
}

# Rules in the order in which they are tried: class, startpoint patterns and
# endpoint patterns. A path meets a rule when its startpoint matches one of
# the first patterns and its endpoint one of the second, an empty list
# matching any. A path that meets none is in class other.
if { ![info exists path_class_rules] } {
  set path_class_rules {
    {gate_enable {}                          {*u_sram_gate.u_cell/ENA}}
    {ports       {key_* rst_n scan_*}        {}}
    {ports       {}                          {res_* scan_out*}}
    {sram_out    {*u_macro/*}                {}}
    {rule_data   {}                          {u_priority.g_level1*}}
    {readback    {}                          {u_slot_c10.config_out*}}
    {key_t1      {}                          {u_slot_t1.*}}
    {trie        {}                          {u_source_trie.* u_destination_trie.* g_trie_stage*}}
    {tree        {}                          {u_priority.* g_tree_stage* u_slot_c10.* u_slot_r*}}
    {rule_sram   {}                          {u_rule_array.*u_macro*}}
  }
}
if { ![info exists gate_count] } {
  set gate_count 13
}
if { ![info exists per_instance] } {
  set per_instance {}
}

proc matches_any { patterns name } {
  if { ![llength $patterns] } {
    return 1
  }
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc path_class { rules start end } {
  foreach rule $rules {
    lassign $rule name starts ends
    if { [matches_any $starts $start] && [matches_any $ends $end] } {
      return $name
    }
  }
  return other
}

# Worst setup path to any of the pins at the slow corner, or "" where none
# is constrained
proc worst_slack_to { pins } {
  set path_end [find_timing_paths -path_delay max -corner slow -to $pins]
  if { $path_end eq "" } {
    return ""
  }
  return [get_property $path_end slack]
}

# --------------------------------------------------------------------------
# Paths under the limit by class
# --------------------------------------------------------------------------

foreach {name text} $path_class_table {
  set count($name) 0
  set worst($name) ""
  set example($name) ""
}
foreach rule $path_class_rules {
  if { ![info exists count([lindex $rule 0])] } {
    error "path_classes: rule of [lindex $rule 0], a class that the table does not have"
  }
}

# Pins are looked up before the report is opened, so that a design that
# lacks them leaves none
set gate_pins [lsort [lmap pin [get_pins -hierarchical *u_sram_gate.u_cell/ENA] { get_full_name $pin }]]
if { [llength $gate_pins] != $gate_count } {
  error "path_classes: [llength $gate_pins] SRAM gate enables found, not $gate_count"
}
set instance_pins {}
foreach entry $per_instance {
  set pins [get_pins [lindex $entry 2]]
  if { ![llength $pins] } {
    error "path_classes: no pin matches [lindex $entry 2]"
  }
  lappend instance_pins $pins
}

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set classified {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set name [path_class $path_class_rules $start $end]
  lappend classified [list $name $end]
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
foreach {name text} $path_class_table {
  if { $count($name) == 0 } {
    puts $out [format "%-10s %8d %10s  %s" $name 0 - $text]
  } else {
    puts $out [format "%-10s %8d %10.1f  %s" $name $count($name) $worst($name) $example($name)]
  }
}
puts $out ""
puts $out "classes:"
foreach {name text} $path_class_table {
  puts $out [format "  %-10s %s" $name $text]
}

# --------------------------------------------------------------------------
# Instances of a class, at any slack
# --------------------------------------------------------------------------

# Each line gives the endpoints of the class under the limit whose pin is
# one of the instance's, and the worst slack at those pins, whatever it is.
if { [llength $per_instance] } {
  puts $out ""
  puts $out "Worst setup slack at the slow corner by instance, at any slack:"
  puts $out [format "  %-10s %-36s %8s %10s" class instance endpoints "worst ps"]
  foreach entry $per_instance pins $instance_pins {
    lassign $entry name label pattern
    set names [lmap pin $pins { get_full_name $pin }]
    set under 0
    foreach item $classified {
      if { [lindex $item 0] eq $name && [lindex $item 1] in $names } {
        incr under
      }
    }
    set slack [worst_slack_to $pins]
    if { $slack eq "" } {
      error "path_classes: no constrained path to $pattern"
    }
    puts $out [format "  %-10s %-36s %8d %10.1f" $name $label $under $slack]
  }
}

# --------------------------------------------------------------------------
# SRAM clock gate enables, at any slack
# --------------------------------------------------------------------------

puts $out ""
puts $out "SRAM clock gate enables at the slow corner:"
set gate_slacks {}
foreach pin $gate_pins {
  set slack [worst_slack_to [get_pins $pin]]
  if { $slack eq "" } {
    puts $out [format "  %-48s %10s" $pin unconstrained]
    continue
  }
  lappend gate_slacks $slack
  puts $out [format "  %-48s %10.1f" $pin $slack]
}
if { [llength $gate_slacks] } {
  puts $out [format "  %d enables, worst %.1f ps" [llength $gate_slacks] [tcl::mathfunc::min {*}$gate_slacks]]
}
if { [info exists gate_floor] } {
  set short 0
  foreach slack $gate_slacks {
    if { $slack < $gate_floor } {
      incr short
    }
  }
  puts $out [format "  %d enables under %s ps, %d unconstrained" $short $gate_floor \
    [expr {[llength $gate_pins] - [llength $gate_slacks]}]]
}
close $out
puts "path_classes: [llength $ends] endpoints under $limit ps after $stage, report $report_path"
