# ==========================================================================
# power_estimate.tcl : power of an unrouted stage from testbench activity
# ==========================================================================

# The session runs from the repository, since the constraints source their
# neighbours by relative path. The last line printed is the verdict.
proc finish { verdict text } {
  puts "POWER ESTIMATE $verdict: $text"
  exit [expr {$verdict ne "PASS"}]
}

foreach name {ESTIMATE_STAGE ESTIMATE_DEF ESTIMATE_ACTIVITY ESTIMATE_SDC ESTIMATE_MACRO_MW ESTIMATE_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    finish FAIL "$name is not set"
  }
}
foreach name {ESTIMATE_DEF ESTIMATE_ACTIVITY ESTIMATE_SDC} {
  if { ![file readable $::env($name)] } {
    finish FAIL "cannot read $::env($name)"
  }
}
set stage $::env(ESTIMATE_STAGE)
if { $stage ni {place cts grt route final} } {
  finish FAIL "stage $stage is none of place, cts, grt, route and final"
}
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} elseif { [info exists ::env(FLOW_HOME)] } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set ::env(PLATFORM_DIR) $platform
} else {
  finish FAIL "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set macro_mw $::env(ESTIMATE_MACRO_MW)
if { [catch {dict size $macro_mw}] || [dict size $macro_mw] == 0 } {
  finish FAIL "ESTIMATE_MACRO_MW holds no SRAM and mW pairs"
}
set macros [dict keys $macro_mw]
set min_annotated 95.0
if { [info exists ::env(ESTIMATE_MIN_ANNOTATED)] } {
  set min_annotated $::env(ESTIMATE_MIN_ANNOTATED)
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
# Libraries and layout
# --------------------------------------------------------------------------

suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [platform_file lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
  }
}

# The read arc of each SRAM is made combinational in a copy of its Liberty.
# Activity spreads from register outputs only, and it would otherwise leave
# every pin after an SRAM without its annotation. Power tables are unchanged.
file mkdir $::env(ESTIMATE_OUT)
foreach macro $macros {
  set handle [open [platform_file lib/NLDM/$macro.lib]]
  set text [read $handle]
  close $handle
  if { [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text "timing_type : combinational ;" text] != 1 } {
    finish FAIL "$macro.lib has not exactly one read arc"
  }
  set handle [open $::env(ESTIMATE_OUT)/$macro.lib w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $::env(ESTIMATE_OUT)/$macro.lib
}

read_lef [platform_file lef/asap7_tech_1x_*.lef]
foreach vt {R L SL} {
  read_lef [platform_file lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macros {
  read_lef [platform_file lef/$macro.lef]
}
read_def $::env(ESTIMATE_DEF)

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

source flow/parasitics.tcl

source $::env(ESTIMATE_SDC)

# A defined clock gives every pin of its network the full clock activity
# ahead of the annotation, gated branches included. Once a tree exists the
# clock is removed, so that the annotation and the tree's own drivers set
# the clock power. Before the tree it stays ideal, since the clock port
# would otherwise drive every register over one net.
set clocks ideal
if { $stage ne "place" } {
  delete_clock [all_clocks]
  set clocks annotated
}

# No DEF is written after the global route, so that stage is routed here
# from the tree's DEF with the flow's layers.
set parasitics placement
if { $stage eq "grt" } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  set parasitics global_routing
}
estimate_parasitics -$parasitics

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# The activity file keeps its annotations in the sign-off namespace.
namespace eval ::so {}
if { [catch {source $::env(ESTIMATE_ACTIVITY)} error] } {
  finish FAIL "$::env(ESTIMATE_ACTIVITY): $error"
}

# The window that the activity was counted over, from the testbench run
# beside it
set window_ns 0.0
set command [file join [file dirname $::env(ESTIMATE_ACTIVITY)] run.log.cmd]
if { [file readable $command] } {
  set handle [open $command]
  set text [read $handle]
  close $handle
  if { [regexp {\+so_from_ns=([0-9.]+)} $text -> from] && [regexp {\+so_to_ns=([0-9.]+)} $text -> to] } {
    set window_ns [expr {$to - $from}]
  }
}

# --------------------------------------------------------------------------
# Power by instance
# --------------------------------------------------------------------------

set table [open $::env(ESTIMATE_OUT)/instances.tsv w]
set left [open $::env(ESTIMATE_OUT)/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# Fillers, decaps and taps have no Liberty and are listed at no power.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      dict set physical [$master getName] 1
    }
  }
}

set internal 0.0
set switching 0.0
set leakage 0.0
set sram_liberty 0.0
set sram_estimate 0.0
set pins 0
set unannotated 0
set clock_pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  if { [$inst liberty_cell] eq "NULL" } {
    if { ![dict exists $physical $cell] } {
      lappend missing $cell
    }
    continue
  }
  lassign $power inst_internal inst_switching inst_leakage inst_total
  set internal [expr {$internal + $inst_internal}]
  set switching [expr {$switching + $inst_switching}]
  set leakage [expr {$leakage + $inst_leakage}]
  if { $cell in $macros } {
    set sram_liberty [expr {$sram_liberty + $inst_total}]
    set sram_estimate [expr {$sram_estimate + [dict get $macro_mw $cell]}]
  }
  # A pin on a defined clock takes the clock's activity ahead of its
  # annotation, so it is counted apart.
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if { $origin ne "user" } {
      puts $left "[get_full_name $pin]\t$origin"
      incr unannotated
      if { $origin eq "clock" } {
        incr clock_pins
      }
    }
  }
}
close $table
close $left

if { [llength $missing] } {
  finish FAIL "[llength $missing] instances without Liberty ([lindex [lsort -unique $missing] 0])"
}
if { $pins == 0 } {
  finish FAIL "no cell pins in $::env(ESTIMATE_DEF)"
}
if { $sram_estimate == 0.0 } {
  finish FAIL "no SRAM of $macros in the layout"
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# The figures follow the sign-off report, so power_mw and macro_power_mw
# hold the SRAM estimates on top of their Liberty power.
set annotated [expr {100.0 * ($pins - $unannotated) / $pins}]
set liberty_mw [expr {($internal + $switching + $leakage) * 1e3}]
set note "estimate at stage $stage with $parasitics parasitics and $clocks clocks"

set json [open $::env(ESTIMATE_OUT)/estimate.json w]
puts $json "\{"
puts $json "  \"estimate\": \{"
puts $json "    \"stage\": \"$stage\","
puts $json "    \"parasitics\": \"$parasitics\","
puts $json "    \"clocks\": \"$clocks\","
puts $json "    \"note\": \"$note\","
puts $json "    \"def\": \"[file normalize $::env(ESTIMATE_DEF)]\","
puts $json "    \"activity\": \"[file normalize $::env(ESTIMATE_ACTIVITY)]\","
puts $json "    \"pins\": $pins,"
puts $json "    \"unannotated_pins\": $unannotated,"
puts $json "    \"clock_pins\": $clock_pins"
puts $json "  \},"
puts $json "  \"figures\": \{"
puts $json [format "    \"power_mw\": %.6f," [expr {$liberty_mw + $sram_estimate}]]
puts $json [format "    \"internal_power_mw\": %.6f," [expr {$internal * 1e3}]]
puts $json [format "    \"switching_power_mw\": %.6f," [expr {$switching * 1e3}]]
puts $json [format "    \"leakage_power_mw\": %.6f," [expr {$leakage * 1e3}]]
puts $json [format "    \"macro_power_mw\": %.6f," [expr {$sram_liberty * 1e3 + $sram_estimate}]]
puts $json [format "    \"macro_estimate_mw\": %.6f," $sram_estimate]
puts $json "    \"pad_power_mw\": 0.0,"
puts $json [format "    \"workload_ns\": %.1f," $window_ns]
puts $json [format "    \"annotated_pct\": %.3f" $annotated]
puts $json "  \}"
puts $json "\}"
close $json

if { $annotated < $min_annotated } {
  finish FAIL [format "%d of %d pins (%.1f %%) carry no activity, at least %.0f %% must" \
    $unannotated $pins [expr {100.0 - $annotated}] $min_annotated]
}
finish PASS [format "%s, %.3f mW with %.1f mW of SRAM estimates, %.2f %% of %d pins annotated" \
  $note [expr {$liberty_mw + $sram_estimate}] $sram_estimate $annotated $pins]
