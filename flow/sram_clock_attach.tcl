# ==========================================================================
# sram_clock_attach.tcl : SRAM clock pins back on the register tree
# ==========================================================================

# Each SRAM is hung on the built register tree, through a buffer beside its
# clock pin, at the nearby branch that brings its clock closest to
# SRAM_CLOCK_EARLY ps ahead of the registers' mean at the fast corner,
# where hold into the SRAM binds. Delay buffers go ahead of that buffer
# where the clock is still early. The branches, arrivals and offsets at
# both corners are reported.
#
# The flow sources this file inside a procedure, so the variables that the
# procedures below share are global.
global block unit branches
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set early $::env(SRAM_CLOCK_EARLY)
set corners {slow fast}
set driver_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_DELAY)]

# Rising arrival at a pin, midway between early and late. An arrival that
# doesn't parse stops the step, since a register left out of the mean or a
# branch compared as text would move every SRAM's clock unseen.
proc rise_arrival { pin corner } {
  if { [catch { with_output_to_variable report [list report_arrival -scene $corner $pin] } message] } {
    error "sram_clock_attach: no arrival of clk at $pin at the $corner corner: $message"
  }
  if { ![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> least most]
       || ![string is double -strict $least] || ![string is double -strict $most] } {
    error "sram_clock_attach: no rising arrival of clk at $pin at the $corner corner: [string trim $report]"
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
# carry the rising edge upright are kept, and the port's net and the next
# are left out, since a stub on a net that feeds the whole tree delays every
# register with it.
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
      if { $depth >= 2 && ![inverted_clock $pin fast] } {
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
  error "sram_clock_attach: the clock tree has no upright branch"
}

# --------------------------------------------------------------------------
# Branch and buffers of each SRAM
# --------------------------------------------------------------------------

# The candidates of an SRAM are the ten branches whose pins within 40 um
# arrive earliest, and the four earliest of those within 80 um. The SRAM's
# buffer stands beside its clock pin, since a long wire behind the buffer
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
  foreach net [earliest_branches $x $y 80 4] {
    if { $net ni $found } {
      lappend found $net
    }
  }
  if { ![llength $found] } {
    error "sram_clock_attach: no branch of the tree within 80 um of ($x, $y)"
  }
  return $found
}

# Each SRAM's buffer stands just outside its halo, level with the clock pin.
set chains {}
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set name [$sram getName]
  set pin [$sram findITerm clk]
  if { [$pin getNet] ne "NULL" } {
    error "sram_clock_attach: $name is still on [[$pin getNet] getName]"
  }
  lassign [pin_place $pin] x y
  set box [$sram getBBox]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    set x [expr {[$box xMin] - 3 * $unit}]
  } else {
    set x [expr {[$box xMax] + 3 * $unit}]
  }
  set stem [string map {\\ "" [ _ ] "" . _} $name]
  set net [add_net "${stem}_clock"]
  $pin connect $net
  set choices [candidates $x $y]
  set head [add_buffer $driver_master "${stem}_clock_buffer" $x $y [lindex $choices 0] $net]
  dict set chains $name [list $stem $x $y $head 0 $choices {}]
}

# Trials: every SRAM tries each of its candidates in turn, all at once, and
# keeps the one whose measured arrival is latest without being later than
# the target, or else the earliest. The target follows the registers, whose
# mean moves a little with the new loads.
for {set trial 0} {$trial < 14} {incr trial} {
  estimate_parasitics -placement
  dict for {name chain} $chains {
    lassign $chain stem x y head count choices measured
    set input [$head findITerm A]
    lappend measured [list [$input getNet] [rise_arrival "$name/clk" fast]]
    set next [lindex $choices [expr {$trial + 1}]]
    if { $next ne "" } {
      $input disconnect
      $input connect $next
    }
    dict set chains $name [list $stem $x $y $head $count $choices $measured]
  }
}
set target [expr {[register_mean fast] - $early}]
dict for {name chain} $chains {
  lassign $chain stem x y head count choices measured
  set best ""
  foreach entry [lsort -real -index 1 $measured] {
    if { $best eq "" || [lindex $entry 1] <= $target } {
      set best [lindex $entry 0]
    }
  }
  set input [$head findITerm A]
  $input disconnect
  $input connect $best
}

# A delay buffer goes ahead of the chain of each SRAM whose clock is still
# over 5 ps early, round by round.
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set changed 0
  dict for {name chain} $chains {
    lassign $chain stem x y head count
    if { $target - [rise_arrival "$name/clk" fast] > 5.0 } {
      set input [$head findITerm A]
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
  if { [string match *_clock_buffer [$inst getName]] || [string match *_clock_delay_* [$inst getName]] } {
    lappend buffers [$inst getName]
  }
}
set_dont_touch [get_cells $buffers]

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
puts $out [format "%-44s %-24s %6s %9s %7s %9s %7s" SRAM branch delays "slow (ps)" early "fast (ps)" early]
set offsets {}
dict for {name chain} $chains {
  lassign $chain stem x y head count
  set branch [[[$head findITerm A] getNet] getName]
  set line [format "%-44s %-24s %6d" [string map {\\ ""} $name] $branch $count]
  foreach corner $corners {
    set arrival [rise_arrival "$name/clk" $corner]
    set offset [expr {[dict get $means $corner] - $arrival}]
    dict lappend offsets $corner $offset
    append line [format " %9.1f %7.1f" $arrival $offset]
  }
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
puts "sram_clock_attach: [dict size $chains] SRAM clocks on the register tree, [llength $buffers] buffers"
