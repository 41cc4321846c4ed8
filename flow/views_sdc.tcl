# Corvo-BFW constraints as the timer reads them

# Read the slow corner, in the order of the flow's timing reports
foreach lib $::env(WC_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write them back
write_sdc $::env(FLOW_VIEWS_SDC)
puts "views_sdc: wrote $::env(FLOW_VIEWS_SDC)"
