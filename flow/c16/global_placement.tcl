# ==========================================================================
# global_placement.tcl : derivative, steps before detailed placement
# ==========================================================================

source [file join [file dirname [info script]] .. release_cap.tcl]
source [file join [file dirname [info script]] .. column_sides.tcl]
