# Corvo-BFW synthesis constraints

# Func constraints
source constraints/corvo_bfw_func.sdc

# Synthesis margin
# Synthesis times plain flip-flops and estimated wires, and trades unneeded speed for area. Layout swaps in
# scan flip-flops and routes longer wires, so synthesis works to a late derate 5% above the layout's.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
