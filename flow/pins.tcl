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

# Place every signal pin in release 1.1's order
# The pin placer follows the netlist, so a new netlist would reorder pins within their regions. Each pin keeps
# its edge, layer and shape from release 1.1's DEF, and its place along the edge is scaled to this die and
# moved to the nearest free track of its layer, in the order that release 1.1 has.
if {[info exists ::env(FLOW_PIN_DEF)]} {
  set source [open $::env(FLOW_PIN_DEF)]
  set def_units 1000.0
  set name ""
  set pins {}
  while {[gets $source line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set def_units [expr {double($units)}] }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> dx0 dy0 dx1 dy1]} {
      set source_die [list $dx0 $dy0 $dx1 $dy1]
    }
    if {[regexp {^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE (SIGNAL|CLOCK)} $line -> name]} { continue }
    if {[regexp {^\s*- } $line]} { set name "" }
    if {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      set size [list [expr {($x1 - $x0) / $def_units}] [expr {($y1 - $y0) / $def_units}]]
    }
    if {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
      lappend pins [list $name $layer $x $y $size]
      set name ""
    }
  }
  close $source

  # Scale factors from release 1.1's die to this one
  lassign $source_die sx0 sy0 sx1 sy1
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set x_scale [expr {$die_x1 * $def_units / ($sx1 - $sx0)}]
  set y_scale [expr {$die_y1 * $def_units / ($sy1 - $sy0)}]

  # Sort the pins of each edge along it
  set edges {west {} east {} north {}}
  foreach pin $pins {
    lassign $pin name layer x y size
    if {$x - $sx0 < $def_units} {
      dict lappend edges west $pin
    } elseif {$sx1 - $x < $def_units} {
      dict lappend edges east $pin
    } elseif {$sy1 - $y < $def_units} {
      dict lappend edges north $pin
    } else {
      utl::error FLW 510 "pins.tcl: pin $name of [file tail $::env(FLOW_PIN_DEF)] lies on no west, east or north edge"
    }
  }

  set placed 0
  foreach edge {west east north} {
    set along [expr {$edge eq "north" ? 2 : 3}]
    set last {}
    foreach pin [lsort -integer -index $along [dict get $edges $edge]] {
      lassign $pin name layer x y size

      # Snap the scaled place to a track of the pin's layer, past the pin before it on that layer
      set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
      if {$edge eq "north"} {
        lassign [$grid getGridPatternX 0] origin count step
        set target [expr {$x * $x_scale / $def_units * $dbu}]
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set target [expr {$y * $y_scale / $def_units * $dbu}]
      }
      set track [expr {round(($target - $origin) / double($step))}]
      if {[dict exists $last $layer] && $track <= [dict get $last $layer]} {
        set track [expr {[dict get $last $layer] + 1}]
      }
      dict set last $layer $track
      set place [expr {double($origin + $track * $step) / $dbu}]

      # Keep the pin's inset from its edge
      if {$edge eq "north"} {
        set location [list $place [expr {$die_y1 - ($sy1 - $y) / $def_units}]]
      } elseif {$edge eq "west"} {
        set location [list [expr {($x - $sx0) / $def_units}] $place]
      } else {
        set location [list [expr {$die_x1 - ($sx1 - $x) / $def_units}] $place]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr placed
    }
  }
  puts "pins.tcl: $placed signal pins placed in the order of [file tail $::env(FLOW_PIN_DEF)], scaled by [format %.4f $x_scale] across and [format %.4f $y_scale] up"
}
