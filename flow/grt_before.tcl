# Corvo-BFW before global routing

# Hold back a tenth of the M6 tracks for the detailed router, not the platform's quarter
# M6 is the only horizontal layer over the SRAMs, where the supply stacks already block about a fifth of
# its tracks, and with a quarter held back as well the wires across the east bank columns overflowed.
set_global_routing_layer_adjustment M6 0.10
