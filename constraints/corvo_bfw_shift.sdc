# Corvo-BFW shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test pins
# Hold scan_en high so that every scan flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that both resets bypass their synchronizers, as they do on the tester.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10% each way and their setup and hold checks 10% more.
# The timer scales a hold check by the early factor, so that factor is 1.10 as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core ports and chains 0 to 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {sounding_tdata[*] sounding_tvalid sounding_tlast sounding_tuser[*] weight_tready} $core_scan_in]]
set core_outputs [get_ports [concat {sounding_tready weight_tdata[*] weight_tvalid weight_tlast weight_tuser[*]} $core_scan_out]]
set_input_delay {*}$core_clock -max 4500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring ports and chain 16
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_out_ready scan_out[16]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Resets
# Hold both resets inactive while the chains shift. With test_mode high a reset pin reaches the registers and sounding_tready without a synchronizer, and a reset during shift would clear the chains.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The toggle handshakes hold their data until the far side has synchronized the toggle, and each reset reaches the other domain through a synchronizer; bound the wires only.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same handshakes and reset synchronizers, from the ring side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The far side samples the held data no earlier than two cycles after the toggle, so hold cannot fail.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same handshakes and reset synchronizers, from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
