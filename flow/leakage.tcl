# ==========================================================================
# leakage.tcl : standard-cell and SRAM leakage of a layout
# ==========================================================================

# The last line printed is the verdict. A missing input ends the session
# with a FAIL line and no report.
proc finish { verdict text } {
  puts "LEAKAGE $verdict: $text"
  exit [expr {$verdict ne "PASS"}]
}

foreach name {LEAKAGE_CORNER LEAKAGE_DEF LEAKAGE_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    finish FAIL "$name is not set"
  }
}
if { ![file readable $::env(LEAKAGE_DEF)] } {
  finish FAIL "cannot read $::env(LEAKAGE_DEF)"
}
set corner $::env(LEAKAGE_CORNER)
if { $corner ni {SS TT} } {
  finish FAIL "corner $corner is neither SS nor TT"
}
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} elseif { [info exists ::env(FLOW_HOME)] } {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  finish FAIL "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set macros {fakeram7_64x256 fakeram_256x64}
if { [info exists ::env(LEAKAGE_MACROS)] } {
  set macros $::env(LEAKAGE_MACROS)
}

# Exactly one file for each pattern
proc platform_file { pattern } {
  global platform
  set files [glob -nocomplain $platform/$pattern]
  if { [llength $files] != 1 } {
    finish FAIL "[llength $files] files match $platform/$pattern"
  }
  return [lindex $files 0]
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The SRAM models have one corner only, so their leakage is the same at SS
# and TT.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [platform_file lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
  }
}
foreach macro $macros {
  read_liberty [platform_file lib/NLDM/$macro.lib]
}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

read_lef [platform_file lef/asap7_tech_1x_*.lef]
foreach vt {R L SL} {
  read_lef [platform_file lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macros {
  read_lef [platform_file lef/$macro.lef]
}
read_def $::env(LEAKAGE_DEF)

# --------------------------------------------------------------------------
# Leakage
# --------------------------------------------------------------------------

# No activity is set. The state-dependent leakage is then averaged over
# equally likely input states.
report_power -digits 6

# Fillers, decaps and taps have no Liberty and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      dict set physical [$master getName] 1
    }
  }
}

set cells 0.0
set srams 0.0
set sram_count 0
set skipped 0
set missing {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { [$inst liberty_cell] eq "NULL" } {
    if { [dict exists $physical $master] } {
      incr skipped
    } else {
      lappend missing $master
    }
    continue
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  if { $master in $macros } {
    set srams [expr {$srams + $leakage}]
    incr sram_count
  } else {
    set cells [expr {$cells + $leakage}]
  }
}
if { [llength $missing] } {
  finish FAIL "[llength $missing] instances without Liberty ([lindex [lsort -unique $missing] 0])"
}
if { $sram_count == 0 } {
  finish FAIL "no SRAM of $macros in the layout"
}

set report [open $::env(LEAKAGE_REPORT) w]
puts $report "# Leakage of [file tail $::env(LEAKAGE_DEF)], no activity"
puts $report [format "%-10s %s" corner $corner]
puts $report [format "%-10s %.6f" cells_mw [expr {$cells * 1e3}]]
puts $report [format "%-10s %.6f" sram_mw [expr {$srams * 1e3}]]
puts $report [format "%-10s %.6f" total_mw [expr {($cells + $srams) * 1e3}]]
puts $report [format "%-10s %d" srams $sram_count]
puts $report [format "%-10s %d" physical $skipped]
close $report

finish PASS [format "%s standard cells %.4f mW, %d SRAMs %.4f mW" $corner [expr {$cells * 1e3}] \
  $sram_count [expr {$srams * 1e3}]]
