# Corvo-BFW power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and top straps
# M8 runs along the rails, and a rail under an M8 strap could reach no M9 strap, so M8 straps lie over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.16

# Vias
# Stacks from the rails to M9 stay two cuts wide so that they block few M3 to M7 tracks.
# The cut pitch keeps V6 and V8 apart as the deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# SRAM supply pins
# M9 straps reach the M4 pins of each SRAM by stacks; the stacks keep to two cuts so that most M6 tracks over the columns stay free.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo 0.54
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.32
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
