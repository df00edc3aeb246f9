# ==========================================================================
# handoff.tcl : abstract, timing views and constraints for integration
# ==========================================================================

# One session for each view, with the constraints HANDOFF_SDC. HANDOFF_VIEW
# is the corner of a timing view (the LEF abstract and the parasitics go
# beside the slow one), or the mode of a constraints file. The session
# loads only the libraries of the corner that it writes.
set view $::env(HANDOFF_VIEW)
set out $::env(PROJECT_BUILD)/handoff
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Constraints of a mode
# --------------------------------------------------------------------------

if { $view in {func shift} } {
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out/pce_$view.sdc
  exit
}

# --------------------------------------------------------------------------
# Timing view of a corner
# --------------------------------------------------------------------------

# The view is timed without the drivers of the inputs, because the model
# would count the clock port's driver into every arc. The integrating level
# puts its own cells there.
rename set_driving_cell ""
proc set_driving_cell { args } {}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model holds the tree's own latency and no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pce_$view -cell_name pce $out/pce_$view.lib

if { $view ne "slow" } {
  exit
}
file copy -force $::env(RESULTS_DIR)/6_final.spef $out/pce.spef

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The bloated abstract blocks every layer over the whole die, the supply
# straps on M9 included, so a chip grid could not reach them. The M9
# obstruction is cut back from each strap by the spacing that the layer's
# table gives for the widest strap along its full length.
set supply_layer M9
set layer [[ord::get_db_tech] findLayer $supply_layer]
set block [ord::get_db_block]
set width 0
set length 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $layer } {
        set width [expr {max($width, min([$box getDX], [$box getDY]))}]
        set length [expr {max($length, [$box getDX], [$box getDY])}]
      }
    }
  }
}
if { $width == 0 } {
  error "handoff: no supply pin on $supply_layer"
}
set spacing [expr {[$layer findV55Spacing $width $length] / double([$block getDbUnitsPerMicron])}]

# The old abstract goes first, so that a failed cut cannot leave it behind.
file delete -force $out/pce.lef
write_abstract_lef -bloat_occupied_layers $out/pce_bloated.lef
puts [exec python3 [file dirname [file normalize [info script]]]/open_supply_pins.py --lef $out/pce_bloated.lef \
  --out $out/pce.lef --layer $supply_layer --spacing $spacing]
file delete $out/pce_bloated.lef
