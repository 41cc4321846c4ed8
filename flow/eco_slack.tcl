# Corvo-BFW slack of the ECO's registers

# Read one corner, the routed database and its extraction
foreach lib $::env($::env(FLOW_SLACK_CORNER)_LIB_FILES) { read_liberty $lib }
read_db $::env(FLOW_SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SLACK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FLOW_SLACK_SPEF)

# Report setup and hold at the D pin of each register that the ECO changed
source $::env(FLOW_ECO_EDITS)
set table [open $::env(FLOW_SLACK_TABLE) a]
foreach root $eco_roots {
  lassign $root name old_net register
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [expr {[get_property $path slack] * 1.0}]]}]
    puts $table "$::env(FLOW_SLACK_LABEL) $::env(FLOW_SLACK_CORNER) $register $kind $slack"
  }
}

# Report the ring clock's worst slack
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -path_group ring_clk] 0]
  puts $table "$::env(FLOW_SLACK_LABEL) $::env(FLOW_SLACK_CORNER) ring_clk $kind [format %.1f [get_property $path slack]]"
}
close $table

# Report slew and capacitance limits broken anywhere
set table [open $::env(FLOW_SLACK_TABLE) a]
puts $table "$::env(FLOW_SLACK_LABEL) $::env(FLOW_SLACK_CORNER) slew and capacitance violators:"
close $table
report_check_types -max_slew -max_capacitance -violators >> $::env(FLOW_SLACK_TABLE)
