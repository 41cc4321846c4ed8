# Corvo-BFW layout constraints

# Func constraints with scan_en free
# The layout times every SI path with the functional ones, so that the hold repair also covers the shift mode.
source $::env(FLOW_ROOT)/constraints/corvo_bfw_func.sdc
unset_case_analysis [get_ports scan_en]
