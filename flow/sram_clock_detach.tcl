# ==========================================================================
# sram_clock_detach.tcl : SRAM clock pins off the net before the tree
# ==========================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the registers. Their clock pins are taken off the net here and
# put back on the register tree once it is built, by
# sram_clock_attach.tcl, which finds them by their open clock pins.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    error "sram_clock_detach: [$inst getName] has no clock"
  }
  $pin disconnect
  incr count
}
puts "sram_clock_detach: $count SRAM clock pins taken off the clock net"
