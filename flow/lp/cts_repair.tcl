# ==========================================================================
# cts_repair.tcl : SRAM gates, port budgets and repair after the tree
# ==========================================================================

source [file join [file dirname [info script]] sram_gate_attach.tcl]
detailed_placement

# The gates stay beside their SRAM pins. The layout's constraints leave
# scan_en free against the functional clock, and the gates' early clock
# makes their test enables the worst paths there, so repair would move them
# towards the port. Sign-off times scan_en in both modes.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *u_sram_gate.u_cell [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# Port budgets
# The budgets count from the mean register arrival, which only now exists,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Setup and hold at both corners
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
