# ==========================================================================
# global_placement.tcl : steps between global and detailed placement
# ==========================================================================

source [file join [file dirname [info script]] release_cap.tcl]
source [file join [file dirname [info script]] spares_follow.tcl]
