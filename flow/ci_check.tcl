# Corvo-BFW layout checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_CHECK_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  upvar failures failures
  lappend failures $text
  puts "ci_check: FAIL $text"
}

# Constraints as written
# The flow keeps only what matched, so read the source again and count the names that matched nothing.
puts "ci_check: reading $::env(FLOW_SDC_FILE)"
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [format {
    set found [ci_%s {*}$args]
    if {![llength $found]} {
      upvar #0 unmatched unmatched
      incr unmatched
      puts "ci_check: %s $args matches nothing"
    }
    return $found
  } $command $command]
}
read_sdc $::env(FLOW_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ci_$command $command
}
if {$unmatched} { fail "$unmatched constraint queries match nothing" }

# Unconstrained endpoints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
puts $setup_text
if {[regexp -nocase {unconstrained} $setup_text]} { fail "check_setup finds unconstrained endpoints" }

# Macros: placed, fixed, inside the core, on the grid, R0 or MY, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "$name is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { fail "$a overlaps $b" }
  }
}
puts "ci_check: [llength $macros] macros checked"

# Supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} { puts "ci_check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$open_pins} { fail "$open_pins supply pins unconnected" }

# Supply grids
# The platform gives M8 and M9 no resistance, which the grid check needs.
# Cells are not yet legal after global placement, so the grid is checked without them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} { fail "$net grid: $message" }
}

if {[llength $failures]} {
  puts "ci_check: [llength $failures] failures"
  exit 1
}
puts "ci_check: all checks pass"
