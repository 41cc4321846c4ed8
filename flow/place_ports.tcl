# Corvo-BFW port buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

proc buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return 0 }
  set master [[[lindex $iterms 0] getInst] getMaster]
  expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]]}
}

# Buffer the inputs that the timing-driven placement left without one
# It took the buffer off weight_tready, whose loads then sat on the port, which sign-off's port check refuses.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  if {![llength [$net getITerms]] || [buffered $net]} continue
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name port_buffer -net_name port_buffer_net
  incr added
}

# Keep the net between each port and its buffer as it is
# The later repairs would otherwise hang logic on the port beside its buffer again. Clock ports are left to the tree.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || ![buffered $net]} continue
  $net setDoNotTouch 1
  incr kept
}
puts "place_ports.tcl: $added inputs buffered, $kept port nets kept to their buffers"

# Add the spare cells while the placement is still global
source [file join [file dirname [info script]] spares.tcl]
