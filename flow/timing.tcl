# Corvo-BFW timing report

# Both corners, or one corner alone as sign-off reads it
source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(FLOW_TIMING_CORNER)]} {
  foreach lib $::env($::env(FLOW_TIMING_CORNER)_LIB_FILES) { read_liberty $lib }
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(RESULTS_DIR)/$::env(FLOW_TIMING_ODB)

# Count port budgets from the tree once it is built
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]
set sdc [expr {[info exists ::env(FLOW_TIMING_SDC)] ? $::env(FLOW_TIMING_SDC) : $::env(FLOW_SDC_FILE)}]
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics where the layout is routed, else estimates from placement
if {[info exists ::env(FLOW_TIMING_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(FLOW_TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# Summary
set report $::env(FLOW_TIMING_REPORT)
set summary [open $report w]
puts $summary "constraints [file tail $sdc]"
if {[info exists ::env(FLOW_TIMING_CORNER)]} { puts $summary "corner $::env(FLOW_TIMING_CORNER)" }
close $summary
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

# Paths into the SRAMs, whose inputs want 50 ps of hold
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set summary [open $report a]
puts $summary "Paths into the SRAMs"
close $summary
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -to $sram_inputs -group_path_count 5 -format end -digits 1 >> $report

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay max -path_group ring_clk -group_path_count 2 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report
puts "timing.tcl: wrote $report"
