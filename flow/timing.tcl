# Corvo-BFW placed timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_TIMING_ODB)

# Count port budgets from the tree once it is built
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC_FILE)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(FLOW_TIMING_REPORT)
set corner WC

# Summary
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -corner $corner >> $report

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -corner $corner -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -corner $corner -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay max -corner $corner -path_group ring_clk -group_path_count 2 \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
puts "timing.tcl: wrote $report"
