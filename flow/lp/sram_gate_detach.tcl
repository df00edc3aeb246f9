# ==========================================================================
# sram_gate_detach.tcl : SRAM clock gates off the net before the tree
# ==========================================================================

# Each SRAM's clock pin stays on its own clock gate. The gate's clock pin is
# taken off the net here, so that the tree builder neither puts the SRAMs on
# a macro tree nor balances them with the registers, and
# sram_gate_attach.tcl hangs the gate on the built tree.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  if { $net eq "NULL" } {
    error "sram_gate_detach: [$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    error "sram_gate_detach: [$inst getName] is not driven by a clock gate"
  }
  if { [llength [$net getITerms]] != 2 } {
    error "sram_gate_detach: [$gate getName] drives more than its SRAM"
  }
  [$gate findITerm CLK] disconnect
  incr count
}
puts "sram_gate_detach: $count SRAM clock gates taken off the clock net"
