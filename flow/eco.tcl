# Corvo-BFW functional ECO on spare cells

# Read the signed-off base database and the edit list
read_db $::env(FLOW_ECO_BASE)
source $::env(FLOW_ECO_EDITS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_ECO_REPORT) w]
puts $report "# functional ECO on [file tail $::env(FLOW_ECO_BASE)]"

# Route on the flow's layers, with its global routing reserve
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] grt_before.tcl]

# List the free spare cells by master
# A spare is free while each of its inputs is on a tie net and its output on none.
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tielo [$inst getName]]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie [[$iterm getNet] getName]])} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set unused 0 }
  }
  if {$unused} { dict lappend free [[$inst getMaster] getName] $inst }
}
dict for {master insts} $free { puts "eco.tcl: [llength $insts] free spare $master" }

# Find the centre of an instance
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the registers that take a new next state, and the centre of them all
set anchors {}
foreach root $eco_roots {
  lassign $root name old_net register
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 601 "eco.tcl: no register $name" }
  set d [$inst findITerm D]
  if {[[$d getNet] getName] ne $old_net} { utl::error FLW 602 "eco.tcl: $name/D is on [[$d getNet] getName], not $old_net" }
  lappend anchors [inst_centre $inst]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap a $anchors {lindex $a 0}]] / [llength $anchors]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap a $anchors {lindex $a 1}]] / [llength $anchors]}]

# Start incremental global routing, so that only the nets changed below are routed again
global_route -start_incremental

# Create the new nets
set touched [dict create]
set nets [dict create]
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    lassign $connection pin kind name
    if {$kind eq "new" || $kind eq "root"} {
      set net_name [expr {$kind eq "new" ? $name : "eco_[string map {. _ [ _ ] _} $name]_next"}]
      if {![dict exists $nets $net_name]} {
        if {[$block findNet $net_name] ne "NULL"} { utl::error FLW 603 "eco.tcl: net $net_name exists already" }
        dict set nets $net_name [odb::dbNet_create $block $net_name]
        dict set touched $net_name 1
      }
    } elseif {$kind eq "base"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 604 "eco.tcl: no base net $name" }
      dict set nets $name $net
    }
  }
}

# Give each new cell the free spare of its master nearest to the drivers of its base inputs
# A cell with no base input is anchored at the centre of the changed registers.
puts $report "# cell, master, spare, x, y, distance to its anchor in um"
foreach cell $eco_cells {
  lassign $cell name master connections
  set points {}
  foreach connection $connections {
    lassign $connection pin kind net_name
    if {$kind ne "base"} continue
    set driver [[dict get $nets $net_name] getFirstOutput]
    if {$driver ne "NULL"} { lappend points [inst_centre [$driver getInst]] }
  }
  if {![llength $points]} { set points [list [list $centre_x $centre_y]] }
  set anchor_x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set anchor_y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    utl::error FLW 605 "eco.tcl: no free spare $master left for $name"
  }
  set best ""
  foreach spare [dict get $free $master] {
    lassign [inst_centre $spare] x y
    set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $spare $distance] }
  }
  lassign $best spare distance
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]

  # Move the spare's pins from its tie net to the new logic
  # The spare and its tie net are dont_touch, which bars these edits, and the spare keeps none once used.
  $spare setDoNotTouch 0
  foreach connection $connections {
    lassign $connection pin kind net_name
    if {$kind eq "root"} { set net_name "eco_[string map {. _ [ _ ] _} $net_name]_next" }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 606 "eco.tcl: $master has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    }
    $iterm connect [dict get $nets $net_name]
    dict set touched $net_name 1
  }
  lassign [inst_centre $spare] x y
  puts $report [format "%-6s %-20s %-22s %8.3f %8.3f %6.1f" $name $master [$spare getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$distance / $dbu}]]
}

# Move each changed register's D pin to its new logic
# The old next-state net keeps its driver and loses this load.
puts $report "# register, old D net, new D net"
foreach root $eco_roots {
  lassign $root name old_net register
  set d [[$block findInst $name] findITerm D]
  set new_net "eco_[string map {. _ [ _ ] _} $register]_next"
  $d disconnect
  $d connect [dict get $nets $new_net]
  dict set touched $old_net 1
  puts $report "$register $old_net $new_net"
}

# Remove the wires of every touched net, and route them again
set rerouted 0
foreach net_name [lsort [dict keys $touched]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts $report "# nets touched and routed again: $rerouted"
foreach net_name [lsort [dict keys $touched]] { puts $report "net $net_name" }
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Check the antennas of the new wires
set antennas [check_antennas]
puts $report "# antenna violations after routing: $antennas"
close $report

# Write the database that the final report reads
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco.tcl: [llength $eco_cells] spare cells used, $rerouted nets routed again"
