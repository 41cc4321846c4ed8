# Corvo-BFW before global routing

# Hold back a tenth of the tracks of M2, M3, M5 and M7 for the detailed router, and none of M4 and M6
# The wires across the bank columns pass the supply stacks over the SRAMs and under every M9 strap, which the
# global router already counts as blockage. With the platform's quarter held back as well, those crossings
# overflowed on M2, M4 and M6, while the detailed router finished the same layouts clean with less (run r09).
# The horizontal layers M4 and M6 reach no cell pin, so they need no reserve.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M6 0.0
