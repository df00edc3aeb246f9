# ==========================================================================
# spares_follow.tcl : spare clusters back beside their loads
# ==========================================================================

# The timing-driven global placement starts again from the centre, so each
# cluster is taken to the new place of its anchor before legalization.
source [file join [file dirname [info script]] spare_anchors.tcl]
set anchors [spare_anchors]
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(?:tie_)?([a-z]+[0-9]*)_} [$inst getName] -> cluster] } {
    continue
  }
  if { ![dict exists $anchors $cluster] } {
    error "spares_follow: [$inst getName] belongs to no cluster"
  }
  $inst setLocation {*}[dict get $anchors $cluster]
  incr moved
}
puts "spares_follow: $moved spare and tie cells moved to [dict size $anchors] anchors"
