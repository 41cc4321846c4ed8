# Corvo-BFW before the clock tree

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a tree of their own, far ahead of their registers, so they are hung on the register tree afterwards.
set ::flow_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::flow_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_before.tcl: [llength $::flow_sram_clocks] SRAM clock pins off the tree"
