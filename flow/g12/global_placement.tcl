# ==========================================================================
# global_placement.tcl : 1.2 GHz grade, steps before detailed placement
# ==========================================================================

# As for the 1.1 GHz grade, with the cells over the macro columns taken to
# the side of their nets first, so that the spare clusters follow registers
# that stand on one side.
source [file join [file dirname [info script]] .. release_cap.tcl]
source [file join [file dirname [info script]] .. column_sides.tcl]
source [file join [file dirname [info script]] .. spares_follow.tcl]
