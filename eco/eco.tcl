# ==========================================================================
# eco.tcl : fragment-rule change on the routed base
# ==========================================================================

# Routed base, as the final step wrote it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------

# The database keeps brackets that are no bus index escaped, as the netlist
# reader left them.
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set block [ord::get_db_block]
  foreach form [list $name [escaped $name]] {
    set inst [$block findInst $form]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  error "eco: the base has no cell $name"
}

proc find_net { name } {
  set block [ord::get_db_block]
  foreach form [list $name [escaped $name]] {
    set net [$block findNet $form]
    if { $net ne "NULL" } {
      return $net
    }
  }
  error "eco: the base has no net $name"
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc new_inst { name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
  lappend ::new_cells $inst
  return $inst
}

# --------------------------------------------------------------------------
# Start of the incremental route
# --------------------------------------------------------------------------

# Fill is taken out for the placement and put back where no new cell went,
# under its own names, so that only the fill under new cells changes.
set fill {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    lappend fill [list [$inst getName] [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
  }
}
remove_fillers
global_route -start_incremental
set base_names [dict create]
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
}

# --------------------------------------------------------------------------
# Nets of the new logic
# --------------------------------------------------------------------------

# Kept nets take their own names, inner nets a prefix, and leaves are the
# base's nets that the new logic reads.
set new_cells {}
set touched {}
set net_of [dict create]

# The base's kept nets are held against its own optimization. The hold is
# lifted for the edit and set again before the database is written.
set held {}
foreach {name leaf} $eco_leaves {
  lassign $leaf kind object pin
  switch $kind {
    register { dict set net_of $name [pin_net [find_inst $object] $pin] }
    net {
      set net [find_net $object]
      if { [$net isDoNotTouch] } {
        $net setDoNotTouch 0
        lappend held $net
      }
      dict set net_of $name $net
    }
    port     { dict set net_of $name [[$block findBTerm $object] getNet] }
    new      { dict set net_of $name [odb::dbNet_create $block [escaped eco_net$name]] }
  }
}

proc net_for { name } {
  if { ![dict exists $::net_of $name] } {
    set net_name [expr {$name in $::eco_kept ? $name : "eco_net$name"}]
    dict set ::net_of $name [odb::dbNet_create [ord::get_db_block] [escaped $net_name]]
  }
  lappend ::touched [dict get $::net_of $name]
  return [dict get $::net_of $name]
}

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------

# A new register is the scan twin of its synthesized cell, under the same
# name, as in the base.
set registers {}
foreach register $eco_registers {
  lassign $register name master connections gate
  if { ![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour] } {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [new_inst $name SDFH${size}_$flavour]
  foreach {pin net} $connections {
    if { $pin ne "CLK" } {
      [$inst findITerm $pin] connect [net_for $net]
    }
  }
  lappend registers [list $inst $gate]
}

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------

foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [new_inst eco_cell$name $master]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [net_for $net]
  }
}

# Each kept net of the revision drives what the kept base net drove. The
# cells between the two start at the middle of the base net's own pins, so
# that the late match signal takes no detour.
set anchors [dict create]
foreach {kept base} $eco_takes {
  set from [find_net $base]
  set to [net_for $kept]
  set xs {}
  set ys {}
  foreach iterm [$from getITerms] {
    if { [lsearch -exact $new_cells [$iterm getInst]] < 0 } {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set anchor [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                   [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  dict set anchors $from $anchor
  dict set anchors $to $anchor
  set moved 0
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] < 0 } {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
  }
  lappend touched $from
  if { $moved == 0 } {
    error "eco: $base drives nothing for $kept to take"
  }
}

# A changed register takes the new register's value in the slots that the
# kept select net marks, and its old input in all others. Its old input may
# be late, so the new gate starts beside the register.
set select [lindex $eco_kept [lsearch -glob $eco_kept control_*]]
set change 0
foreach name $eco_changed {
  if { [llength $registers] != 1 } {
    error "eco: $name reads one of several new registers"
  }
  incr change
  set changed [find_inst $name]
  set old [pin_net $changed D]
  set register [lindex $registers 0 0]
  set value_inverter [new_inst eco_change${change}_value_inverter INVx1_ASAP7_75t_L]
  set keep_inverter [new_inst eco_change${change}_keep_inverter INVx1_ASAP7_75t_L]
  set mux [new_inst eco_change${change}_mux AO22x2_ASAP7_75t_SL]
  set value [odb::dbNet_create $block eco_change${change}_value]
  set keep [odb::dbNet_create $block eco_change${change}_keep]
  set input [odb::dbNet_create $block eco_change${change}_input]
  [$value_inverter findITerm A] connect [pin_net $register QN]
  [$value_inverter findITerm Y] connect $value
  [$keep_inverter findITerm A] connect [net_for $select]
  [$keep_inverter findITerm Y] connect $keep
  [$changed findITerm D] disconnect
  [$mux findITerm A1] connect [net_for $select]
  [$mux findITerm A2] connect $value
  [$mux findITerm B1] connect $keep
  [$mux findITerm B2] connect $old
  [$mux findITerm Y] connect $input
  [$changed findITerm D] connect $input
  dict set anchors $input [$changed getLocation]
  lappend touched $old $value $keep $input
}

# --------------------------------------------------------------------------
# First places
# --------------------------------------------------------------------------

# Each new cell starts at the middle of the placed pins on its nets. Cells
# that see only new cells follow in later passes.
proc placed_middle { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour ne $inst && [$neighbour isPlaced] } {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [dict exists $anchors [$iterm getNet]] } {
      $inst setLocation {*}[dict get $anchors [$iterm getNet]]
      $inst setPlacementStatus PLACED
      break
    }
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if { [$inst isPlaced] } {
      continue
    }
    set middle [placed_middle $inst]
    if { $middle ne {} } {
      $inst setLocation {*}$middle
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if { ![$inst isPlaced] } {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# --------------------------------------------------------------------------
# Clock leaf and scan chain of each new register
# --------------------------------------------------------------------------

# The register joins the leaf net, under its synthesized clock gate, whose
# nearest register is closest.
proc gate_sinks { gate } {
  set sinks {}
  set nets [list [pin_net $gate GCLK]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK" } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Chains as the stitcher reported them
set chains {}
set chain_file [open $::env(ECO_CHAINS)]
while { [gets $chain_file line] >= 0 } {
  if { [regexp {^chain (\d+): (\d+) flops, (.*)$} $line -> chain count ends] } {
    lappend chains [list $chain $ends {}]
  } elseif { [regexp {^  (\S+)$} $line -> flop] } {
    lset chains end 2 [concat [lindex $chains end 2] [list $flop]]
  }
}
close $chain_file

foreach entry $registers {
  lassign $entry register gate
  set sinks [gate_sinks [find_inst $gate]]
  if { [llength $sinks] == 0 } {
    error "eco: $gate clocks no register"
  }
  set nearest [lindex $sinks 0]
  foreach sink $sinks {
    if { [distance [$sink getInst] $register] < [distance [$nearest getInst] $register] } {
      set nearest $sink
    }
  }
  [$register findITerm CLK] connect [$nearest getNet]
  [$register findITerm SE] connect [pin_net [$nearest getInst] SE]
  lappend touched [$nearest getNet] [pin_net [$nearest getInst] SE]
  puts "eco: [$register getName] on clock net [[$nearest getNet] getName] beside [[$nearest getInst] getName]"

  # The register follows the nearest flop of any chain that has a flop after
  # it. Its scan input takes what fed that next flop, so hold buffers on the
  # hop stay in front of it.
  set best {}
  foreach chain $chains {
    lassign $chain number ends flops
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set flop [find_inst [lindex $flops $index]]
      set gap [distance $flop $register]
      if { $best eq {} || $gap < [lindex $best 0] } {
        set best [list $gap $number $index]
      }
    }
  }
  lassign $best gap number index
  set chain_index [lsearch -index 0 $chains $number]
  set flops [lindex $chains $chain_index 2]
  set next [find_inst [lindex $flops [expr {$index + 1}]]]
  set hop [pin_net $next SI]
  [$next findITerm SI] disconnect
  [$register findITerm SI] connect $hop
  set output [pin_net $register QN]
  [$next findITerm SI] connect $output
  lappend touched $hop $output
  lset chains $chain_index 2 [linsert $flops [expr {$index + 1}] [$register getName]]
  puts "eco: [$register getName] joins chain $number after [lindex $flops $index]"
}

set chain_file [open $::env(ECO_OUT)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain number ends flops
  puts $chain_file "chain $number: [llength $flops] flops, $ends"
  foreach flop $flops {
    puts $chain_file "  $flop"
  }
}
close $chain_file

# --------------------------------------------------------------------------
# Gate sizes and buffers
# --------------------------------------------------------------------------

# The first of the sizes that the cell's function has, in the fastest flavour
proc resize { inst sizes } {
  if { ![regexp {^(.*)x[0-9p]+f?_(ASAP7_75t)_[A-Z]+$} [[$inst getMaster] getName] -> function library] } {
    return
  }
  foreach size $sizes {
    set master [[ord::get_db] findMaster ${function}${size}_${library}_SL]
    if { $master ne "NULL" } {
      $inst swapMaster $master
      return
    }
  }
}

proc middle { insts } {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The match signal reaches the gates in front of the tree late, so each is
# taken to the fastest flavour at a size that loads the match little. The
# router's repair is not used here, because it resizes and buffers the base
# as well.
foreach {kept base} $eco_takes {
  foreach iterm [[net_for $kept] getITerms] {
    if { [$iterm isOutputSignal] } {
      resize [$iterm getInst] {x2 x3 x4}
    }
  }
}

# Synthesis leaves the buffers of wide nets to the layout. A new net with
# more loads than a group is driven at its strongest size, and its loads
# are split by place into groups behind buffers of their own.
set group_size 6
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffers 0
foreach inst $new_cells {
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $y $x $iterm]
      }
    }
    if { [llength $loads] <= $group_size } {
      continue
    }
    resize $inst {x6 x4 x3 x2}
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set group [lmap load [lrange $loads $first [expr {$first + $group_size - 1}]] { lindex $load 2 }]
      incr buffers
      set buffer [odb::dbInst_create $block $buffer_master eco_buffer$buffers]
      set branch [odb::dbNet_create $block eco_buffer${buffers}_net]
      lappend new_cells $buffer
      lappend touched $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation {*}[middle [lmap iterm $group { $iterm getInst }]]
      $buffer setPlacementStatus PLACED
    }
    lappend touched $net
  }
}
puts "eco: $buffers buffers on wide new nets"

# --------------------------------------------------------------------------
# Legal places for the new cells alone
# --------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set taken [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set refilled 0
foreach entry $fill {
  lassign $entry name master orient x y
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if { [dict exists $taken $y] } {
    foreach span [dict get $taken $y] {
      if { $x < [lindex $span 1] && $right > [lindex $span 0] } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
puts "eco: [expr {[llength $fill] - $refilled}] of [llength $fill] fill cells gave way to new cells"
check_placement -verbose

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$iterm getNet]
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1

global_connect
check_placement
foreach net $held {
  $net setDoNotTouch 1
}

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

puts "eco: [llength $new_cells] cells added to [dict size $base_names], [llength $touched] nets routed again"
puts "eco: [expr {[llength $eco_takes] / 2}] matches gated, changed registers $eco_changed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
