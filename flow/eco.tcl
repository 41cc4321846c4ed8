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

# Give each new cell, in turn, the free spare of its master nearest to the drivers of its base inputs
# A cell with no base input is anchored at the centre of the changed registers.
set chosen [dict create]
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
  dict set chosen $name [lindex $best 0]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] [lindex $best 0]]
}

# List the points of every net that the new cells touch
# A base net counts at its driver, a changed register at its place, and a new cell at its spare.
# Base nets weigh ten times as much, since their drivers are sized for their old loads, down to
# the weak input buffers of the ring ports, while a spare's own output can drive a longer wire.
set net_points [dict create]
set net_weight [dict create]
foreach cell $eco_cells {
  lassign $cell name master connections
  foreach connection $connections {
    lassign $connection pin kind net_name
    dict lappend net_points $net_name [list cell $name]
    dict set net_weight $net_name 1.0
    if {$kind eq "base"} {
      set driver [[dict get $nets $net_name] getFirstOutput]
      if {$driver ne "NULL"} { dict lappend net_points $net_name [list fixed [inst_centre [$driver getInst]]] }
    }
  }
}
foreach root $eco_roots {
  lassign $root inst_name old_net register
  dict lappend net_points $register [list fixed [inst_centre [$block findInst $inst_name]]]
}
dict for {net_name points} $net_points {
  if {[dict exists $nets $net_name] && [[dict get $nets $net_name] getFirstOutput] ne "NULL" && ![string match eco_* $net_name]} {
    dict set net_weight $net_name 10.0
  }
}

# Measure the squared half perimeter of a net, so that long nets weigh most
proc net_cost {points chosen} {
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point kind value
    if {$kind eq "cell"} { set value [inst_centre [dict get $chosen $value]] }
    lappend xs [lindex $value 0]
    lappend ys [lindex $value 1]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) * $span}]
}

proc cell_cost {name cell_nets net_points chosen} {
  global net_weight
  set cost 0.0
  foreach net_name [dict get $cell_nets $name] {
    set cost [expr {$cost + [dict get $net_weight $net_name] * [net_cost [dict get $net_points $net_name] $chosen]}]
  }
  return $cost
}

# Improve the choice: move a cell to a free spare, or swap two cells of one master, while the nets get shorter
set cell_nets [dict create]
set cell_master [dict create]
foreach cell $eco_cells {
  lassign $cell name master connections
  dict set cell_master $name $master
  dict set cell_nets $name [lsort -unique [lmap connection $connections {lindex $connection 2}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set moves 0
  foreach name [dict keys $chosen] {
    set master [dict get $cell_master $name]
    set here [dict get $chosen $name]
    set before [cell_cost $name $cell_nets $net_points $chosen]
    set best_gain 0.0
    set best_move ""
    foreach spare [dict get $free $master] {
      set trial [dict replace $chosen $name $spare]
      set gain [expr {$before - [cell_cost $name $cell_nets $net_points $trial]}]
      if {$gain > $best_gain + 1.0} { set best_gain $gain; set best_move [list free $spare] }
    }
    foreach other [dict keys $chosen] {
      if {$other eq $name || [dict get $cell_master $other] ne $master} continue
      set there [dict get $chosen $other]
      set trial [dict replace $chosen $name $there $other $here]
      set old_cost [expr {$before + [cell_cost $other $cell_nets $net_points $chosen]}]
      set new_cost [expr {[cell_cost $name $cell_nets $net_points $trial] + [cell_cost $other $cell_nets $net_points $trial]}]
      if {$old_cost - $new_cost > $best_gain + 1.0} { set best_gain [expr {$old_cost - $new_cost}]; set best_move [list swap $other] }
    }
    if {$best_move eq ""} continue
    lassign $best_move kind target
    if {$kind eq "free"} {
      dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $target] [list $here]]
      dict set chosen $name $target
    } else {
      set there [dict get $chosen $target]
      dict set chosen $target $here
      dict set chosen $name $there
    }
    incr moves
  }
  if {!$moves} break
}
set longest 0.0
dict for {net_name points} $net_points { set longest [expr {max($longest, sqrt([net_cost $points $chosen]))}] }
puts "eco.tcl: spare choice settled after [expr {$pass + 1}] passes, longest net span [format %.1f [expr {$longest / $dbu}]] um"
puts $report "# longest net span [format %.1f [expr {$longest / $dbu}]] um"

# Wire each new cell on its spare
puts $report "# cell, master, spare, x, y"
foreach cell $eco_cells {
  lassign $cell name master connections
  set spare [dict get $chosen $name]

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
  puts $report [format "%-6s %-20s %-22s %8.3f %8.3f" $name $master [$spare getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
