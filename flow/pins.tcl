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

# Place every signal pin where release 1.1 has it
# The pin placer follows the netlist, so a new netlist would move pins within their regions. Release 1.2
# must drop into release 1.1's place, so each pin takes its layer, shape and place from release 1.1's DEF.
if {[info exists ::env(FLOW_PIN_DEF)]} {
  set source [open $::env(FLOW_PIN_DEF)]
  set def_units 1000.0
  set name ""
  set fixed 0
  while {[gets $source line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set def_units [expr {double($units)}] }
    if {[regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE (SIGNAL|CLOCK)} $line -> name]} { continue }
    if {[regexp {^\s*- } $line]} { set name "" }
    if {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      set size [list [expr {($x1 - $x0) / $def_units}] [expr {($y1 - $y0) / $def_units}]]
    }
    if {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
      place_pin -pin_name $name -layer $layer -location [list [expr {$x / $def_units}] [expr {$y / $def_units}]] \
        -pin_size $size
      incr fixed
      set name ""
    }
  }
  close $source
  puts "pins.tcl: $fixed signal pins placed as in [file tail $::env(FLOW_PIN_DEF)]"
}
