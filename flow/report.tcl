# ==========================================================================
# report.tcl : area, flavours and views of the placed design
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(PROJECT_BUILD)/reports
set views $::env(PROJECT_BUILD)/place
file mkdir $reports $views
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Area and threshold flavours
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set flops 0
set spare_area 0.0
set spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if { [regexp {^spare_(?:tie_)?([a-z0-9]+)_} [$inst getName] -> region] } {
    regsub {^(match|decode)[0-9]+$} $region {\1} region
    dict incr spares "$region [$master getName]"
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [$master getName] eq $::env(TAP_CELL_NAME) } {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match SDFH* [$master getName]] } {
    incr flops
  }
}

set out [open $reports/place_summary.txt w]
puts $out [format "%-24s %s" "core (um)" "[expr {[$core dx] / double($unit)}] x [expr {[$core dy] / double($unit)}]"]
puts $out [format "%-24s %s" "die (um)" "[expr {[[$block getDieArea] dx] / double($unit)}] x [expr {[[$block getDieArea] dy] / double($unit)}]"]
puts $out [format "%-24s %d" "standard cells, no taps" $cells]
set spare_total [tcl::mathop::+ 0 {*}[dict values $spares]]
set spare_types [lmap key [lsort [dict keys $spares]] { format "%s %s %d" {*}$key [dict get $spares $key] }]
puts $out [format "%-24s %d cells, %.1f um2 (%s)" "spare cells" $spare_total $spare_area [join $spare_types ", "]]
puts $out [format "%-24s %d" "scan flops" $flops]
puts $out [format "%-24s %.1f" "cell area (um2)" $cell_area]
puts $out [format "%-24s %.1f" "macro area (um2)" $macro_area]
puts $out [format "%-24s %.1f" "tap area (um2)" $tap_area]
puts $out [format "%-24s %.1f" "utilization (%)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "%-24s %.1f" "with spares (%)" [expr {100 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "%-24s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
close $out

# --------------------------------------------------------------------------
# Views for pictures, sign-off and the equivalence check
# --------------------------------------------------------------------------

write_def $views/pce.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $views/pce.v

# --------------------------------------------------------------------------
# Routability
# --------------------------------------------------------------------------

# A trial global route of the placement. The congestion report is written
# only where routes overflow.
file delete $reports/place_overflow.rpt
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/place_overflow.rpt
set out [open $reports/place_summary.txt a]
puts $out [format "%-24s %s" "global route overflow" [expr {[file exists $reports/place_overflow.rpt] ? "see place_overflow.rpt" : "none"}]]
close $out
