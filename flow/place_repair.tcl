# Corvo-BFW setup repair after detailed placement

# Repair setup only: hold waits for the clock tree, whose latencies decide it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
