# ==========================================================================
# spare_anchors.tcl : places of the spare clusters
# ==========================================================================

# A match cluster's anchor is the mean place of the match net's loads, and
# a decode cluster's that of the registers which its anchor line in
# SPARE_SET names. The C10 cluster's anchor is the configuration field
# register SPARE_FLOP_NEAR.
proc mean_place { insts } {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc spare_anchors {} {
  set block [ord::get_db_block]
  set anchors [dict create]

  set spare_file [open $::env(SPARE_SET)]
  while { [gets $spare_file line] >= 0 } {
    if { [lindex $line 0] ne "anchor" } {
      continue
    }
    set registers {}
    foreach name [lrange $line 2 end] {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if { $inst eq "NULL" } {
        set inst [$block findInst $name]
      }
      if { $inst eq "NULL" } {
        error "spares: no register $name for [lindex $line 1]"
      }
      lappend registers $inst
    }
    if { [llength $registers] == 0 } {
      error "spares: [lindex $line 1] names no register"
    }
    dict set anchors [lindex $line 1] [mean_place $registers]
  }
  close $spare_file

  foreach net [$block getNets] {
    if { ![regexp {^match\\?\[([0-9]+)\\?\]$} [$net getName] -> bit] } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]] } {
        lappend loads [$iterm getInst]
      }
    }
    if { [llength $loads] == 0 } {
      error "spares: match net [$net getName] has no loads"
    }
    dict set anchors match$bit [mean_place $loads]
  }
  if { ![dict exists $anchors match0] } {
    error "spares: no match nets"
  }

  set near NULL
  foreach inst [$block getInsts] {
    if { [string first $::env(SPARE_FLOP_NEAR) [string map {\\ ""} [$inst getName]]] == 0 } {
      set near $inst
      break
    }
  }
  if { $near eq "NULL" } {
    error "spares: no register $::env(SPARE_FLOP_NEAR)"
  }
  dict set anchors c10 [$near getLocation]
  return $anchors
}
