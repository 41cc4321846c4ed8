# Corvo-BFW before global routing

# Hold back a tenth of the tracks of M2 to M7 for the detailed router, and none of M6, not the platform's quarter
# The wires across the bank columns pass the supply stacks over the SRAMs and under every M9 strap, which the
# global router already counts as blockage. With a quarter held back as well, those crossings overflowed by 20
# to 45 tracks on M2, M4 and M6, while the detailed router finished the same layouts clean with a tenth (run r09).
# M6 reaches no cell pin, so it needs no reserve.
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M6 0.0
