# ==========================================================================
# scan_swap.tcl : plain flops become scan flops after the floorplan
# ==========================================================================

# Each DFFHQN is replaced by the SDFH of the same size and flavour, under the
# same name, so that register names still pair with the RTL. The scan input
# stays open until the chains are stitched after the first placement. Clock
# gates and SRAMs are not touched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour] } {
    continue
  }
  set twin [[ord::get_db] findMaster SDFH${size}_$flavour]
  if { $twin eq "NULL" } {
    error "scan_swap: [$master getName] has no scan twin"
  }

  set name [$inst getName]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orientation
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by their scan twins"
