# ==========================================================================
# first_placement.tcl : spares and scan chains after the first placement
# ==========================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
