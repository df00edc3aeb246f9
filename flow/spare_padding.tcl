# ==========================================================================
# spare_padding.tcl : free sites beside the spare cells
# ==========================================================================

# The spare clusters stand among the comparators' loads, where pins are
# dense. Without a free site on each side of every spare, global routing
# overflowed one cell of the band by one track.
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    lappend spares [$inst getName]
  }
}
set_placement_padding -instances $spares -left 1 -right 1
puts "spare_padding: [llength $spares] spare and tie cells padded"
