# ==========================================================================
# sram_gate_attach.tcl : SRAM clock gates hung on the register tree
# ==========================================================================

# Each SRAM's clock gate is moved beside the SRAM's clock pin and hung on the
# built register tree at the nearby branch that brings the SRAM pin, through
# the gate, closest to SRAM_CLOCK_EARLY ps ahead of the registers' mean at
# the fast corner, where hold into the SRAM binds. Delay buffers go ahead of
# the gate where the clock is still early. The branches, the gates' clock
# arrivals and the SRAM offsets at both corners are reported.
#
# The flow sources this file inside a procedure, so the variables that the
# procedures below share are global.
global block unit branches
set gates {}
set choices_of {}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set early $::env(SRAM_CLOCK_EARLY)
set corners {slow fast}
set delay_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY)]

# Rising arrival at a pin, midway between early and late. A pin that the
# rising edge does not reach upright gives no number, and the step stops
# there rather than measure the tree without it.
proc rise_arrival { pin corner } {
  if { [catch { with_output_to_variable report [list report_arrival -scene $corner $pin] } message] } {
    error "sram_gate_attach: no arrival of clk at $pin at the $corner corner: $message"
  }
  if { ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> least most]
       || ![string is double -strict $least] || ![string is double -strict $most] } {
    error "sram_gate_attach: no rising arrival of clk at $pin at the $corner corner: [string trim $report]"
  }
  return [expr {($least + $most) / 2.0}]
}

# A pin behind an odd number of inverters, which the rising edge reaches as
# a falling one
proc inverted_clock { pin corner } {
  with_output_to_variable report [list report_arrival -scene $corner $pin]
  return [regexp {\(clk \^\) r ---:--- f -?[0-9.]+:} $report]
}

# Mean rising arrival at the registers, clock gates and SRAMs left out
proc register_mean { corner } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $master] || [string match fakeram* $master] } {
      continue
    }
    set total [expr {$total + [rise_arrival [get_full_name $pin] $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc pin_place { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock input of a chain's head: the gate's, or a delay buffer's
proc head_input { head } {
  if { [string match ICG* [[$head getMaster] getName]] } {
    return [$head findITerm CLK]
  }
  return [$head findITerm A]
}

proc add_buffer { master name x y input output } {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc add_net { name } {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# --------------------------------------------------------------------------
# Branches of the ungated tree
# --------------------------------------------------------------------------

# Buffers and inverters from the clock port down to the first gate or
# register. Each input pin on these nets is a place where an SRAM can be
# hung, with the rising arrival there at the fast corner. Only branches that
# carry the rising edge upright are kept. The port's net is left out, since
# its stubs would load the port's driver. The net after the root buffer is
# kept: the gate and its wire put a SRAM's pin ahead of the registers by a
# whole level, and its stubs delay every register alike.
estimate_parasitics -placement
set root [[$block findBTerm clk] getNet]
set branches {}
set frontier [list $root]
set depth 0
while { [llength $frontier] } {
  set following {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if { $depth >= 1 && ![inverted_clock $pin fast] } {
        lappend branches [list $net [pin_place $iterm] [rise_arrival $pin fast]]
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend following [$output getNet]
        }
      }
    }
  }
  set frontier $following
  incr depth
}
if { ![llength $branches] } {
  error "sram_gate_attach: the clock tree has no upright branch"
}

# --------------------------------------------------------------------------
# Branch and gate of each SRAM
# --------------------------------------------------------------------------

# The candidates of an SRAM are the ten branches whose pins within 40 um
# arrive earliest, the four earliest of those within 80 um and the two
# earliest within 160 um, which reach the upper nets from every column. The
# SRAM's gate stands beside its clock pin, since a long wire behind the gate
# makes the clock late at the fast corner, where wire delay dominates.
proc earliest_branches { x y reach count } {
  global branches unit
  set earliest {}
  foreach branch $branches {
    lassign $branch net place fast
    set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($unit)}]
    if { $distance > $reach } {
      continue
    }
    set arrival [expr {$fast + 0.15 * $distance}]
    if { ![dict exists $earliest $net] || $arrival < [dict get $earliest $net] } {
      dict set earliest $net $arrival
    }
  }
  set ranked [lsort -real -index 1 [lmap {net arrival} $earliest { list $net $arrival }]]
  return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }]
}

proc candidates { x y } {
  set found [earliest_branches $x $y 40 10]
  foreach net [concat [earliest_branches $x $y 80 4] [earliest_branches $x $y 160 2]] {
    if { $net ni $found } {
      lappend found $net
    }
  }
  if { ![llength $found] } {
    error "sram_gate_attach: no branch of the tree within 160 um of ($x, $y)"
  }
  return $found
}

# Each SRAM's gate stands just outside its halo, level with the clock pin.
set chains {}
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set name [$sram getName]
  set pin [$sram findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || [[$gate findITerm CLK] getNet] ne "NULL" } {
    error "sram_gate_attach: $name has no clock gate off the tree"
  }
  lassign [pin_place $pin] x y
  set box [$sram getBBox]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    set x [expr {[$box xMin] - 3 * $unit}]
  } else {
    set x [expr {[$box xMax] + 3 * $unit}]
  }
  set stem [string map {\\ "" [ _ ] "" . _} $name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set choices [candidates $x $y]
  [$gate findITerm CLK] connect [lindex $choices 0]
  dict set chains $name [list $stem $x $y $gate 0 $choices {}]
  dict set gates $name $gate
  dict set choices_of $name $choices
}

# Trials: every SRAM tries each of its candidates in turn, all at once, and
# keeps the one whose measured arrival is latest without being later than
# the target, or else the earliest. The target follows the registers, whose
# mean moves a little with the new loads.
for {set trial 0} {$trial < 14} {incr trial} {
  estimate_parasitics -placement
  dict for {name chain} $chains {
    lassign $chain stem x y head count choices measured
    set input [head_input $head]
    lappend measured [list [$input getNet] [rise_arrival "$name/clk" fast]]
    set next [lindex $choices [expr {$trial + 1}]]
    if { $next ne "" } {
      $input disconnect
      $input connect $next
    }
    dict set chains $name [list $stem $x $y $head $count $choices $measured]
  }
}
# The gates' stubs on the upper nets then delay the registers by some 15 ps
# at the fast corner, so the choice keeps that much in hand, and the delay
# buffers below take up the rest.
set target [expr {[register_mean fast] - $early - 15.0}]
dict for {name chain} $chains {
  lassign $chain stem x y head count choices measured
  set best ""
  foreach entry [lsort -real -index 1 $measured] {
    if { $best eq "" || [lindex $entry 1] <= $target } {
      set best [lindex $entry 0]
    }
  }
  set input [head_input $head]
  $input disconnect
  $input connect $best
  puts "sram_gate_attach: [string map {\\ {}} $name] tried [lmap entry $measured { format {%s %.1f} [[lindex $entry 0] getName] [lindex $entry 1] }], took [$best getName]"
}

# An SRAM that is more than 5 ps late tries its candidates again alone,
# with the others' choices in place, and takes the latest that is not late,
# or else the earliest. The gates' stubs on the upper nets delay every
# register, so the target follows the registers' mean.
estimate_parasitics -placement
set target [expr {[register_mean fast] - $early}]
dict for {name chain} $chains {
  lassign $chain stem x y head count
  set lateness [expr {[rise_arrival "$name/clk" fast] - $target}]
  if { $lateness <= 5.0 } {
    continue
  }
  set input [head_input $head]
  set tried {}
  foreach net [lsort -unique [dict get $choices_of $name]] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lappend tried [list $net [rise_arrival "$name/clk" fast]]
  }
  set best ""
  foreach entry [lsort -real -index 1 $tried] {
    if { $best eq "" || [lindex $entry 1] <= $target } {
      set best [lindex $entry 0]
    }
  }
  $input disconnect
  $input connect $best
  puts "sram_gate_attach: [string map {\\ {}} $name] late by [format %.1f $lateness] ps, tried [lmap entry $tried { format {%s %.1f} [[lindex $entry 0] getName] [lindex $entry 1] }] alone, took [$best getName]"
}

# --------------------------------------------------------------------------
# Spine for the SRAMs that no branch brings early
# --------------------------------------------------------------------------

# The net after the root buffer reaches the far columns through long wires
# under a heavy load, so an SRAM there can stay late on its earliest branch.
# Such SRAMs go onto a net of their own, which a buffer beside the root
# drives from the clock port's net.
estimate_parasitics -placement
set target [expr {[register_mean fast] - $early}]
set late {}
dict for {name chain} $chains {
  if { [rise_arrival "$name/clk" fast] - $target > 5.0 } {
    lappend late $name
  }
}
if { [llength $late] } {
  set root_load ""
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      set root_load $iterm
    }
  }
  lassign [pin_place $root_load] root_x root_y
  set spine_net [add_net sram_clock_spine]
  set spine_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_SPINE)]
  add_buffer $spine_master sram_clock_spine_buffer $root_x $root_y $root $spine_net
  foreach name $late {
    lassign [dict get $chains $name] stem x y head count
    set input [head_input $head]
    $input disconnect
    $input connect $spine_net
  }
  puts "sram_gate_attach: [llength $late] SRAMs on the spine: [string map {\\ {}} $late]"
}

# --------------------------------------------------------------------------
# Delays
# --------------------------------------------------------------------------

# A delay buffer, about 10 ps at the fast corner, goes ahead of the chain of
# each SRAM whose clock is still over 10 ps early, round by round, with the
# target following the registers' mean.
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set target [expr {[register_mean fast] - $early}]
  set changed 0
  dict for {name chain} $chains {
    lassign $chain stem x y head count
    if { [rise_arrival "$name/clk" fast] - $target < -10.0 } {
      set input [head_input $head]
      set feed [$input getNet]
      set net [add_net "${stem}_clock_delayed_$count"]
      $input disconnect
      $input connect $net
      set head [add_buffer $delay_master "${stem}_clock_delay_$count" $x $y $feed $net]
      dict set chains $name [list $stem $x $y $head [expr {$count + 1}]]
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
}

set buffers {}
foreach inst [$block getInsts] {
  if { [string match *_clock_delay_* [$inst getName]] || [$inst getName] eq "sram_clock_spine_buffer" } {
    lappend buffers [$inst getName]
  }
}
set_dont_touch [get_cells [concat $buffers [lmap gate [dict values $gates] { $gate getName }]]]

# --------------------------------------------------------------------------
# Measured offsets
# --------------------------------------------------------------------------

set means {}
foreach corner $corners {
  dict set means $corner [register_mean $corner]
}
set out [open $::env(PROJECT_BUILD)/reports/cts_sram_clocks.txt w]
puts $out [format "Register clock mean %.1f ps slow and %.1f ps fast. Aim %s ps early at the fast corner." \
  [dict get $means slow] [dict get $means fast] $early]
puts $out ""
puts $out "Each SRAM pin's arrival is measured through its gate. The gate's own clock arrival at the slow"
puts $out "corner and its lead on the registers' mean there take that much from its enable's budget."
puts $out ""
puts $out [format "%-44s %-24s %6s %9s %7s %9s %7s %10s %6s" SRAM branch delays "slow (ps)" early "fast (ps)" early "gate (ps)" lead]
set offsets {}
dict for {name chain} $chains {
  lassign $chain stem x y head count
  set branch [[[head_input $head] getNet] getName]
  set line [format "%-44s %-24s %6d" [string map {\\ ""} $name] $branch $count]
  foreach corner $corners {
    set arrival [rise_arrival "$name/clk" $corner]
    set offset [expr {[dict get $means $corner] - $arrival}]
    dict lappend offsets $corner $offset
    append line [format " %9.1f %7.1f" $arrival $offset]
  }
  set gate_arrival [rise_arrival "[[dict get $gates $name] getName]/CLK" slow]
  append line [format " %10.1f %6.1f" $gate_arrival [expr {[dict get $means slow] - $gate_arrival}]]
  puts $out $line
}
puts $out ""
foreach corner $corners {
  set values [dict get $offsets $corner]
  puts $out [format "%-5s SRAM clocks %.1f to %.1f ps early, %.1f ps on average" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $out
puts "sram_gate_attach: [dict size $chains] SRAM gates on the register tree, [llength $buffers] delay buffers"
