# ==========================================================================
# sram_clock_offsets.tcl : routed SRAM clock arrivals against the registers
# ==========================================================================

# One session for each corner, which loads that corner alone, so that no
# other corner's delays can enter the arrivals. The last line of the report
# is the verdict, which the make step reads.
set scene $::env(CORNERS)
set report [open $::env(OFFSETS_REPORT) w]

proc finish { verdict text } {
  global report scene
  set line "SRAM CLOCK OFFSETS $verdict $scene: $text"
  puts $report $line
  close $report
  puts $line
  exit [expr {$verdict ne "PASS"}]
}

if { [llength $scene] != 1 } {
  finish FAIL "the session loads [llength $scene] corners"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(OFFSETS_SDC)
set_propagated_clock [all_clocks]

# Rising arrival at a pin, midway between early and late, as the clock tree
# stage measures it
proc rise_arrival { pin } {
  global scene
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> least most] } {
    return ""
  }
  return [expr {($least + $most) / 2.0}]
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Clock gates and SRAMs are left out of the mean.
set arrivals {}
set missing {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $master] || [string match fakeram* $master] } {
    continue
  }
  set time [rise_arrival [get_full_name $pin]]
  if { $time eq "" } {
    lappend missing [get_full_name $pin]
  } else {
    lappend arrivals $time
  }
}
if { ![llength $arrivals] && ![llength $missing] } {
  finish FAIL "no register"
}
if { [llength $missing] } {
  finish FAIL "[llength $missing] of [expr {[llength $arrivals] + [llength $missing]}] registers without a\
    clock arrival ([lindex $missing 0])"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

puts $report [format "Corner %s, %d registers, clock arrival %.1f to %.1f ps, mean %.1f ps" $scene \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
puts $report ""
puts $report [format "%-46s %-16s %12s %10s" SRAM master "arrival (ps)" "ahead (ps)"]
set names {}
set offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match fakeram* $master] } {
    continue
  }
  set name [$inst getName]
  set time [rise_arrival "$name/clk"]
  if { $time eq "" } {
    finish FAIL "no clock arrival at [string map {\\ ""} $name]/clk"
  }
  lappend names [string map {\\ ""} $name]
  lappend offsets [expr {$mean - $time}]
  puts $report [format "%-46s %-16s %12.1f %10.1f" [string map {\\ ""} $name] $master $time [lindex $offsets end]]
}
if { ![llength $offsets] } {
  finish FAIL "no SRAM"
}
puts $report ""

# Levels whose SRAM inputs rely on the lead for hold give the least lead at
# the fast corner (ps).
set bound ""
if { [info exists ::env(OFFSETS_MIN_LEAD)] && $::env(OFFSETS_MIN_LEAD) ne "" } {
  set bound $::env(OFFSETS_MIN_LEAD)
  if { ![string is double -strict $bound] } {
    finish FAIL "the least lead '$bound' is not a number"
  }
}
if { $bound ne "" && $scene eq "fast" } {
  set short {}
  foreach name $names offset $offsets {
    if { $offset < $bound } {
      lappend short [format "%s %.1f" $name $offset]
    }
  }
  if { [llength $short] } {
    finish FAIL [format "%d of %d SRAMs less than %.1f ps ahead: %s" [llength $short] [llength $offsets] \
      $bound [join $short ", "]]
  }
}

set text [format "%d SRAMs %.1f to %.1f ps ahead of the register mean of %.1f ps, %.1f ps on average" \
  [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
  [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
if { $bound ne "" && $scene eq "fast" } {
  append text [format ", each at least %.1f" $bound]
}
finish PASS $text
