# ==========================================================================
# global_placement.tcl : power-recovered slice, before detailed placement
# ==========================================================================

source [file join [file dirname [info script]] .. release_cap.tcl]
source [file join [file dirname [info script]] .. column_sides.tcl]
