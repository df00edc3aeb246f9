# ==========================================================================
# column_sides.tcl : cells left over a macro column go to its nearer side
# ==========================================================================

# Global placement leaves some cells in the halos and in the gaps between
# stacked SRAMs, where there are no rows. The legalizer then takes each to
# the nearest row, which for a cell over the middle of a column can be the
# side away from all of its nets, 40 um from its loads. Each such cell is
# moved here to the column's edge on the side where the other pins of its
# nets lie, so that the legalizer keeps it there.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo [expr {round($::env(COLUMN_HALO) * $unit)}]

# Macro boxes with their halos
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Middle of the other pins on a cell's signal nets, in x
proc nets_middle_x { inst } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64 } {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if { $owner eq $inst } {
        continue
      }
      lassign [$owner getLocation] x y
      set sum [expr {$sum + $x}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum [expr {$sum + [$box xMin]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} } {
    continue
  }
  lassign [$inst getLocation] x y
  set middle_x [expr {$x + [$master getWidth] / 2}]
  set middle_y [expr {$y + [$master getHeight] / 2}]
  foreach box $boxes {
    lassign $box left bottom right top
    if { $middle_x <= $left || $middle_x >= $right || $middle_y <= $bottom || $middle_y >= $top } {
      continue
    }
    set target [nets_middle_x $inst]
    if { $target eq "" } {
      set target $middle_x
    }
    if { $target < ($left + $right) / 2 } {
      $inst setLocation [expr {$left - [$master getWidth]}] $y
    } else {
      $inst setLocation $right $y
    }
    incr moved
    break
  }
}
puts "column_sides: $moved cells moved off macro columns to the side of their nets"
