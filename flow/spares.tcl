# ==========================================================================
# spares.tcl : spare cells of the fragment-rule change
# ==========================================================================

# Runs after the first global placement, ahead of scan stitching, so that
# the match nets' loads have a place and the spare flops join a chain. The
# set is read from SPARE_SET. Each match cluster sits at the loads of one
# match net, and the C10 cluster beside the C10 configuration field.
set block [ord::get_db_block]
set db [ord::get_db]

# --------------------------------------------------------------------------
# Spare set
# --------------------------------------------------------------------------

set spare_rows {}
set spare_file [open $::env(SPARE_SET)]
while { [gets $spare_file line] >= 0 } {
  if { [regexp {^\s*(#|$)} $line] || [lindex $line 0] eq "anchor" } {
    continue
  }
  lassign $line cluster type master need count
  if { [$db findMaster $master] eq "NULL" } {
    error "spares: no cell $master"
  }
  lappend spare_rows [list $cluster $type $master $count]
}
close $spare_file
if { [llength $spare_rows] == 0 } {
  error "spares: $::env(SPARE_SET) lists no spares"
}

# --------------------------------------------------------------------------
# Anchors
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_anchors.tcl]
set ::spare_anchors [spare_anchors]

set clock_gate [$block findInst $::env(SPARE_FLOP_GATE)]
if { $clock_gate eq "NULL" } {
  error "spares: no clock gate $::env(SPARE_FLOP_GATE)"
}
set clock_net [[$clock_gate findITerm GCLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# --------------------------------------------------------------------------
# Cells and ties
# --------------------------------------------------------------------------

# Gate inputs share a tie cell of their cluster, up to a set number each.
# Flops stay free of dont_touch, because the tree builder must reach them.
set tie_master [$db findMaster [lindex $::env(SPARE_TIE) 0]]
set tie_pin [lindex $::env(SPARE_TIE) 1]
set tie_loads $::env(SPARE_TIE_LOADS)
set created 0
set ties 0
set tie_nets {}

dict for {cluster anchor} $::spare_anchors {
  lassign $anchor x y
  set tie_net NULL
  set tie_count $tie_loads
  set tie_index 0
  foreach row $spare_rows {
    lassign $row kind type master_name count
    if { ![string match ${kind}* $cluster] } {
      continue
    }
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${type}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr created
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net; continue }
          SE  { $iterm connect $scan_enable; continue }
          SI  { continue }
        }
        if { $tie_count >= $tie_loads } {
          set tie [odb::dbInst_create $block $tie_master spare_tie_${cluster}_$tie_index]
          set tie_net [odb::dbNet_create $block spare_tie_${cluster}_${tie_index}_low]
          [$tie findITerm $tie_pin] connect $tie_net
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          $tie setDoNotTouch 1
          lappend tie_nets $tie_net
          set tie_count 0
          incr tie_index
          incr ties
        }
        $iterm connect $tie_net
        incr tie_count
      }
      if { ![string match SDF* $master_name] } {
        $inst setDoNotTouch 1
      }
    }
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect

puts "spares: $created spare cells and $ties tie cells in [dict size $::spare_anchors] clusters"
