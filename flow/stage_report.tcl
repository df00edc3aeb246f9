# ==========================================================================
# stage_report.tcl : timing, clocks and area after a stage
# ==========================================================================

# One session for each mode. The design of stage STAGE is read with the
# mode's constraints (REPORT_SDC), timed with the built tree, and its slack
# written to the reports. The functional session also writes the area, the
# clock tree and the DEF of the stage.
set stage $::env(STAGE)
set mode [file rootname [file tail $::env(REPORT_SDC)]]
set reports $::env(PROJECT_BUILD)/reports
set views $::env(PROJECT_BUILD)/$stage
file mkdir $reports $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Routed stages are extracted, the tree stage is estimated from placement.
# The timer takes the extracted wires through a SPEF file.
if { $::env(STAGE_PARASITICS) eq "extracted" } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_$mode.spef
  read_spef $::env(RESULTS_DIR)/${stage}_$mode.spef
} else {
  estimate_parasitics -placement
}

# The port budgets count from the registers' mean clock arrival, which is
# known only once the wires are, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Slack at each corner
# --------------------------------------------------------------------------

set out [open $reports/${stage}_timing_$mode.txt w]
puts $out "Timing after $stage, $mode constraints, propagated clocks, $::env(STAGE_PARASITICS) parasitics"
puts $out ""
puts $out [format "%-8s %14s %12s %14s %12s" corner "setup slack" "setup TNS" "hold slack" "hold TNS"]
foreach corner {slow fast} {
  puts $out [format "%-8s %14.1f %12.1f %14.1f %12.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 >> $reports/${stage}_timing_$mode.txt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 >> $reports/${stage}_timing_$mode.txt
}
puts "stage_report: $stage $mode setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
if { $mode ne "func" } {
  exit
}

# --------------------------------------------------------------------------
# Area and threshold flavours
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set cell_area 0.0
set fixed_area 0.0
set cells 0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if { [$master isBlock] || [$master getName] eq $::env(TAP_CELL_NAME) } {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match BUF* [$master getName]] } {
    incr buffers
  }
}

set out [open $reports/${stage}_summary.txt w]
puts $out [format "%-32s %d" "standard cells, no taps or fill" $cells]
puts $out [format "%-32s %d" "buffers" $buffers]
puts $out [format "%-32s %.1f" "cell area (um2)" $cell_area]
puts $out [format "%-32s %.1f" "utilization (%)" [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $out [format "%-32s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Latency and its spread at the registers, clock gates and SRAMs left out,
# and the SRAM clocks against the registers' mean. The clock report holds
# the timer's skew between registers joined by a path, gates included.
proc rise_arrival { pin corner } {
  with_output_to_variable report [list report_arrival -scene $corner $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> least most] } {
    return ""
  }
  return [expr {($least + $most) / 2.0}]
}

foreach corner {slow fast} {
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $master] || [string match fakeram* $master] } {
      continue
    }
    set time [rise_arrival [get_full_name $pin] $corner]
    if { $time ne "" } {
      lappend latencies $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set early {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    lappend early [expr {$mean - [rise_arrival [get_full_name $pin] $corner]}]
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most [tcl::mathfunc::max {*}$latencies]
  puts $out [format "%-32s %.1f to %.1f, mean %.1f" "register clock, $corner (ps)" $least $most $mean]
  puts $out [format "%-32s %.1f" "register skew, $corner (ps)" [expr {$most - $least}]]
  puts $out [format "%-32s %.1f to %.1f, mean %.1f" "SRAM clocks early, $corner (ps)" \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

# Each clock gate against the middle of the registers behind it, and the
# key register's gate against the nearest key pin
proc gated_registers { gate } {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] } {
          continue
        }
        if { [[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
          lappend found $inst
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend following [$output getNet]
          }
        }
      }
    }
    set nets $following
  }
  return $found
}

set farthest {0 ""}
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set registers [gated_registers $inst]
  if { ![llength $registers] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $sum_x / [llength $registers]) + abs($y - $sum_y / [llength $registers])) / double($unit)}]
  if { $distance > [lindex $farthest 0] } {
    set farthest [list $distance [$inst getName]]
  }
  incr gates
  if { [string match *u_key_gate* [$inst getName]] } {
    set nearest ""
    foreach port [get_ports {key_valid key_data[*]}] {
      set box [[$block findBTerm [get_full_name $port]] getBBox]
      set span [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($unit)}]
      if { $nearest eq "" || $span < $nearest } {
        set nearest $span
      }
    }
    puts $out [format "%-32s %.1f" "key gate to nearest key pin (um)" $nearest]
  }
}
puts $out [format "%-32s %.1f (%s), %d gates" "gate to its registers, most (um)" {*}$farthest $gates]
close $out
report_clock_latency -scene slow -digits 1 > $reports/${stage}_clock.txt
report_clock_latency -scene fast -digits 1 >> $reports/${stage}_clock.txt
report_clock_skew -scene slow -digits 1 >> $reports/${stage}_clock.txt
report_clock_skew -hold -scene fast -digits 1 >> $reports/${stage}_clock.txt

# --------------------------------------------------------------------------
# View for pictures and sign-off
# --------------------------------------------------------------------------

# The final DEF is the flow's own, written once the routing obstructions
# are gone.
if { $stage ne "final" } {
  write_def $views/pce.def
}
