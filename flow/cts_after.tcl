# Corvo-BFW after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Fast-corner clock arrival at a pin, midway between early and late
proc fast_arrival {pin} {
  with_output_to_variable text { report_arrival -scene BC -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# Names of the nets from this one up to the first that no buffer drives, through buffers only
proc tree_path {name} {
  set path [list $name]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} break
    set name [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]]
    lappend path $name
  }
  return $path
}

# Put a buffer 3 um from the driver of a net, towards a point
proc place_by_driver {buffer block name x y} {
  set net [$block findNet $name]
  set box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
  }
  foreach bterm [$net getBTerms] {
    if {$box eq ""} { set box [$bterm getBBox] }
  }
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {hypot($x - $driver_x, $y - $driver_y)}]
  set share [expr {$distance > 0 ? min(1.0, 3.0 * [$block getDbUnitsPerMicron] / $distance) : 0.0}]
  $buffer setLocation [expr {round($driver_x + $share * ($x - $driver_x))}] [expr {round($driver_y + $share * ($y - $driver_y))}]
}

# Hang each SRAM's clock gate on the register tree, about 40 ps ahead of its bank-side registers
# The gate sits beside a tap next to the driver of the tree net it hangs on, and drives a buffer 4 um outside
# the SRAM's pin edge, so the tree sees neither the 25 fF pin nor the long wire to it. Hung from the SRAM
# alone, those wires slowed the upper tree nets to 95 ps of slew and their registers by up to 70 ps. The gate
# driving the pin itself left 65 to 120 ps of slew there, and a gate beside the buffer 96 ps at its own clock pin.
# The advance is read at the fast corner, where hold into the SRAM (50 ps) is tightest.
set advance 40.0

# Keep every estimate within 55 ps at the fast corner
# Routing adds up to 31 ps to the advance at FF on a feed from the top of the tree (release 1.4, run s1), and
# the advance at SS is about 1.5 times that at FF, so an estimate above 55 ps can leave the 0 to 120 ps
# limit of the clock report at SS.
set advance_most 55.0
set tap_masters [lmap cell {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} { [ord::get_db] findMaster $cell }]
set buffer_masters [lmap cell {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} { [ord::get_db] findMaster $cell }]
set gate_masters [lmap cell {ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L} { [ord::get_db] findMaster $cell }]
set index 0
foreach entry $::flow_sram_clocks {
  lassign $entry name gate_name clock_net
  set sram [$block findInst $name]
  set sram_clock [$sram findITerm clk]
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set gated_net [$sram_clock getNet]

  # Find the bank-side registers: flops within two cells of the read data
  set leaves {}
  set arrivals {}
  foreach end [get_fanout -from [get_pins $name/rd_out*] -endpoints_only -levels 2] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {![llength $clock_pin]} continue
    dict incr leaves [get_full_name [get_nets -of_objects $clock_pin]]
    set arrival [fast_arrival $clock_pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]

  # List the tree nets above the registers that carry the SRAM's own clock
  # Where the registers sit behind clock gates, the search climbs over each gate.
  set candidates {}
  if {[dict size $leaves]} {
    set path [tree_path [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    while {[llength $path] && [lindex $path end] ne $clock_net} {
      set driver [get_pins -quiet -of_objects [get_nets [lindex $path end]] -filter "direction == output"]
      set upper_clock [expr {[llength $driver] == 1 ? [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/CLK] : {}}]
      set path [expr {[llength $upper_clock] ? [tree_path [get_full_name [get_nets -of_objects $upper_clock]]] : {}}]
    }
    if {[llength $path] && [lindex $path end] eq $clock_net} { set candidates $path }
  }
  if {![llength $candidates]} {
    utl::warn FLW 521 "cts_after.tcl: no tree net found for $name; its clock gate goes back on $clock_net"
    $gate_clock connect [$block findNet $clock_net]
    continue
  }

  # Add the tree nets driven within 60 um of the SRAM's pin
  # A tap there needs little wire to the SRAM, and the estimate of a short wire holds after routing. Nets that
  # come too late for the aim even without the feed's three cells are left out.
  lassign [$sram_clock getAvgXY] found pin_x pin_y
  set tree [list [$block findNet $clock_net]]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      lappend tree $net
      lassign [$inst getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > 60 * $dbu || [$net getName] in $candidates} continue
      set arrival [fast_arrival [get_pins [$inst getName]/Y]]
      if {$arrival ne "" && $arrival < $mean - $advance - 20.0} { lappend candidates [$net getName] }
    }
  }

  # Make the SRAM's buffer beside its pin with the gate just outside it, and the tap that feeds the gate
  set box [$sram getBBox]
  set outward [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -4 * $dbu : 4 * $dbu}]
  set edge [expr {$outward < 0 ? [$box xMin] : [$box xMax]}]
  set buffer [odb::dbInst_create $block [lindex $buffer_masters 0] flow_sram_clock_$index]
  set buffer_net [odb::dbNet_create $block flow_sram_clock_net_$index]
  $buffer_net setSigType CLOCK
  $buffer setLocation [expr {$edge + $outward}] $pin_y
  $buffer setPlacementStatus PLACED
  $sram_clock disconnect
  $sram_clock connect $buffer_net

  # Estimate the gate's output wire as a clock wire
  # The net comes from the netlist as a signal net, whose wire RC made a 170 um run 68 ps where the routed wire
  # takes 20 ps. The search then took taps near the root, and the SRAMs came out up to 104 ps ahead at FF.
  $gated_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  [$buffer findITerm A] connect $gated_net
  $gate setPlacementStatus PLACED
  set tap [odb::dbInst_create $block [lindex $tap_masters 0] flow_sram_tap_$index]
  set tap_net [odb::dbNet_create $block flow_sram_tap_net_$index]
  $tap_net setSigType CLOCK
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  $gate_clock connect $tap_net
  incr index

  # Try each tree net and pair of sizes, and keep the one whose advance comes nearest the aim
  # A choice that leaves more than 45 ps of slew at the SRAM's clock pin at the slow corner, or an advance over
  # 55 ps at the fast one, is taken only where no other is left.
  # Each SRAM tap already on a net counts 10 ps against it, because every tap lengthens the net's routed wire and
  # delays its registers. Two taps within 3 um of the driver of clknet_2_1__f_clk added 27 um and 5 ps at SS.
  set best {}
  set best_gap 1e9
  foreach net $candidates {
    set taps 0
    foreach iterm [[$block findNet $net] getITerms] {
      if {[string match flow_sram_tap_* [[$iterm getInst] getName]]} { incr taps }
    }
    place_by_driver $tap $block $net $pin_x $pin_y
    place_by_driver $gate $block $net $pin_x $pin_y
    [$tap findITerm A] connect [$block findNet $net]
    foreach tap_master $tap_masters {
      $tap swapMaster $tap_master
      foreach gate_master $gate_masters {
        $gate swapMaster $gate_master
        foreach master $buffer_masters {
          $buffer swapMaster $master
          estimate_parasitics -placement
          set ahead [expr {$mean - [fast_arrival [get_pins $name/clk]]}]
          set gap [expr {abs($ahead - $advance) + 10.0 * $taps}]
          if {[get_property [get_pins $name/clk] slew_max_rise] > 45.0} { set gap [expr {$gap + 1000.0}] }
          if {$ahead > $advance_most} { set gap [expr {$gap + 1000.0}] }
          if {$gap < $best_gap} {
            set best [list $net $tap_master $gate_master $master]
            set best_gap $gap
          }
        }
      }
    }
    [$tap findITerm A] disconnect
  }
  lassign $best best tap_master gate_master master
  place_by_driver $tap $block $best $pin_x $pin_y
  place_by_driver $gate $block $best $pin_x $pin_y
  [$tap findITerm A] connect [$block findNet $best]
  $tap swapMaster $tap_master
  $gate swapMaster $gate_master
  $buffer swapMaster $master
  estimate_parasitics -placement
  puts [format "cts_after.tcl: %s on %s through %s, %s and %s, %.1f ps ahead of %d registers, %.1f ps of slew" $name $best \
    [$tap_master getName] [$gate_master getName] [$master getName] [expr {$mean - [fast_arrival [get_pins $name/clk]]}] [llength $arrivals] \
    [get_property [get_pins $name/clk] slew_max_rise]]
}
global_connect

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Repair setup and hold behind the tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
