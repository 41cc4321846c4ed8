# Corvo-BFW netlists

read_db $::env(FLOW_VIEWS_ODB)

# Find the fill, tap and decap masters in the layout
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {FILLER*} $master] || [string match {TAPCELL*} $master] || [string match {DECAP*} $master]} {
    dict set physical $master 1
  }
}
puts "views_netlist: physical cells [lsort [dict keys $physical]]"

# Write the functional netlist, then the one with every cell and the supplies
write_verilog -remove_cells [dict keys $physical] $::env(FLOW_VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(FLOW_VIEWS_PHYSICAL)
puts "views_netlist: wrote $::env(FLOW_VIEWS_NETLIST) and $::env(FLOW_VIEWS_PHYSICAL)"
