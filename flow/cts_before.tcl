# Corvo-BFW before the clock tree

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAMs' clock gates off the clock net
# The tree builder would give the SRAMs a tree of their own, far ahead of their registers, so each SRAM's gate
# is hung on the register tree afterwards.
set ::flow_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gated_net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} {
    utl::error FLW 522 "cts_before.tcl: no clock gate drives the clock pin of [$inst getName]"
  }
  set pin [$gate findITerm CLK]
  lappend ::flow_sram_clocks [list [$inst getName] [$gate getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_before.tcl: [llength $::flow_sram_clocks] SRAM clock gates off the tree"
