# Corvo-BFW pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

proc span {from to} {
  format "%.3f-%.3f" $from $to
}

# Sounding stream on the west edge
set_io_pin_constraint -region left:* -pin_names {sounding_tdata[*] sounding_tvalid sounding_tready sounding_tlast sounding_tuser[*]}

# Weight stream on the east edge
set_io_pin_constraint -region right:* -pin_names {weight_tdata[*] weight_tvalid weight_tready weight_tlast weight_tuser[*]}

# North edge: core clock and reset in the middle, ring ports west of them, test ports east
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[span [expr {$middle - 4.0}] [expr {$middle + 4.0}]] -pin_names {clk rst_n}
set_io_pin_constraint -region top:[span [expr {0.25 * $die_width}] [expr {$middle - 6.0}]] \
  -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_out_ready}
set_io_pin_constraint -region top:[span [expr {$middle + 6.0}] [expr {0.9 * $die_width}]] \
  -pin_names {scan_en test_mode scan_in[*] scan_out[*]}
