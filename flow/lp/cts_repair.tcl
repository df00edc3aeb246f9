# ==========================================================================
# cts_repair.tcl : SRAM gates, port budgets and repair after the tree
# ==========================================================================

source [file join [file dirname [info script]] sram_gate_attach.tcl]
detailed_placement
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
