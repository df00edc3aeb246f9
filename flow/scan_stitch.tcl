# ==========================================================================
# scan_stitch.tcl : eight scan chains stitched by place
# ==========================================================================

set chain_count 8
set block [ord::get_db_block]

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if { $total < $chain_count } {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

# Each chain takes a strip of the core, west to east, with an equal share of
# the flops. It runs north through the west half of its strip and back south
# through the east half, so that both its ends lie near the south edge.
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend orders [lmap flop [concat $north $south] { lindex $flop 2 }]
}

# Removes a cell that drives nothing any more, and what fed only that cell
proc remove_dead_driver { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if { $driver eq "" } {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input ne "NULL" } {
      lappend inputs $input
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# Stitching
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "  [$inst getName]"
  }

  # The RTL ties scan_out low. The tie is dropped and the last flop drives
  # the port through a buffer, since SDFH gives only the inverted output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  remove_dead_driver $tied
  set output [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $output
  set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $output
}
close $report

puts "scan_stitch: $total flops in $chain_count chains"
