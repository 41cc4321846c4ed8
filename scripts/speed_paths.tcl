# Corvo-BFW speed-grade path table
# Writes every setup endpoint below a slack bound, with its worst path's start, logic depth, cell and wire delay
# and clock skew, for scripts/speed_paths.py to group by unit. Run through the flow's run target with
# SPEED_ODB, SPEED_SDC, SPEED_CORNER, SPEED_TABLE, and SPEED_SPEF for a routed database (else placement estimates).
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env($::env(SPEED_CORNER)_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(SPEED_ODB)
set ::clock_tree_built [expr {[info exists ::env(SPEED_TREE_BUILT)] && $::env(SPEED_TREE_BUILT)}]
read_sdc $::env(SPEED_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEED_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(SPEED_SPEF)
} else {
  estimate_parasitics -placement
}
set bound [expr {[info exists ::env(SPEED_SLACK_MAX)] ? $::env(SPEED_SLACK_MAX) : 0.0}]
set count [expr {[info exists ::env(SPEED_COUNT)] ? $::env(SPEED_COUNT) : 200000}]

# One row per endpoint: its worst path
set out [open $::env(SPEED_TABLE) w]
puts $out [join {endpoint start slack_ps launch_clock_ps launch_ps capture_ps depth cell_ps wire_ps data_ps group} "\t"]
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $bound]
foreach pe $ends {
  set points [get_property $pe points]
  set first [lindex $points 0]
  set start [get_full_name [get_property $first pin]]
  set launch [get_property $first arrival]
  # Launch clock arrival at the start register's clock pin, where it has one
  set launch_clock ""
  set start_pin [get_property $first pin]
  if {![get_property $start_pin is_port]} {
    foreach ck [get_pins -of_objects [get_cells -of_objects $start_pin]] {
      if {[get_property $ck is_register_clock]} { set launch_clock [get_property $ck arrival_max_rise] }
    }
  }
  set endpin [get_property $pe endpoint]
  set slack [get_property $pe slack]
  # Capture clock arrival at the end register's clock pin, where it has one
  set capture ""
  set ckpin [get_property $pe endpoint_clock_pin]
  if {$ckpin ne "" && $ckpin ne "NULL"} {
    set capture [get_property $ckpin arrival_max_rise]
  }
  set depth 0
  set cell 0.0
  set wire 0.0
  set prev ""
  set prev_time $launch
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set delta [expr {$time - $prev_time}]
    set prev_pin [expr {$prev eq "" ? [get_property $first pin] : $prev}]
    set same_cell [expr {[get_property $pin is_port] == 0 && [get_property $prev_pin is_port] == 0
      && [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $prev_pin]]}]
    if {$same_cell} {
      set cell [expr {$cell + $delta}]
      incr depth
    } else {
      set wire [expr {$wire + $delta}]
    }
    set prev $pin
    set prev_time $time
  }
  set data [expr {$prev_time - $launch}]
  set group [get_property [get_property $pe endpoint_clock] full_name]
  puts $out [join [list [get_full_name $endpin] $start [format %.1f $slack] $launch_clock [format %.1f $launch] $capture \
    $depth [format %.1f $cell] [format %.1f $wire] [format %.1f $data] $group] "\t"]
}
close $out
puts "speed_paths.tcl: [llength $ends] endpoints to $::env(SPEED_TABLE)"
