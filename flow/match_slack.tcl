# ==========================================================================
# match_slack.tcl : setup slack through the rule match nets
# ==========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MATCH_SDC)
set_propagated_clock [all_clocks]

set nets [get_nets $::env(MATCH_NETS)]
if {[llength $nets] == 0} {
  error "match_slack: no net matches $::env(MATCH_NETS)"
}

# Worst path through any match net, and the worst slack through each
set report [open $::env(MATCH_REPORT) w]
puts $report "match nets: [llength $nets] ($::env(MATCH_NETS))"
set worst ""
foreach net $nets {
  set path [lindex [find_timing_paths -path_delay max -through $net -group_path_count 1] 0]
  if {$path eq ""} {
    error "match_slack: no timed path through [get_full_name $net]"
  }
  set slack [expr {[get_property $path slack]}]
  puts $report [format "%-24s %8.1f ps" [get_full_name $net] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $report

set minimum $::env(MATCH_MIN)
set verdict [expr {$worst >= $minimum ? "PASS" : "FAIL"}]
set line [format "MATCH SLACK %s worst %.1f ps (at least %s ps)" $verdict $worst $minimum]
report_checks -path_delay max -through $nets -format full_clock_expanded -digits 1 > $::env(MATCH_REPORT).path
set report [open $::env(MATCH_REPORT) a]
puts $report $line
close $report
puts $line
if {$verdict ne "PASS"} {
  exit 1
}
