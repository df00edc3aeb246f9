# ==========================================================================
# post_floorplan.tcl : scan swap and ECO insertion points
# ==========================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

# --------------------------------------------------------------------------
# Match nets of the fragment-rule ECO
# --------------------------------------------------------------------------

# Placement removes inverter pairs on some match nets, which loses their
# names; the ECO script finds its insertion points by these names.
set match_nets [get_nets match*]
if {[llength $match_nets] == 0} {
  error "post_floorplan: no match nets to keep"
}
set_dont_touch $match_nets
puts "post_floorplan: [llength $match_nets] match nets kept"
