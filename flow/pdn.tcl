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

# Straps at the rail ends
# A rail that ends at an SRAM keep-out or the core edge was fed from one side by a stack up to 8 um away, and
# a strong clock buffer there made the worst drop of releases 1.2 and 1.3. Where no strap of a rail's net
# covers 0.8 um of it within 1.5 um of its end, a strap of that net goes into the nearest free gap inside the
# core, if that comes closer. A gap of 3.8 um takes one 1.6 um strap with the 1.0 um spacing of wide M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set strap_width 1.6
set strap_pitch 10.8
set strap_offset 2.16
set gap_step [expr {$strap_pitch / 2.0}]
set first_gap [expr {$strap_offset + $strap_width + 1.9}]
set reach 1.5

# Collect the rail ends, each with the side on which its row lies
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set ends [format %.3f [expr {double([$box xMin]) / $dbu - $core_x0}]] 1 1
  dict set ends [format %.3f [expr {double([$box xMax]) / $dbu - $core_x0}]] -1 1
}

# Regular straps near a place, as net and span relative to the core
proc straps_near {place pitch offset width} {
  set found {}
  set first [expr {int(floor(($place - 12.0 - $offset) / $pitch))}]
  for {set k $first} {$k <= $first + 3} {incr k} {
    set vdd [expr {$offset + $k * $pitch}]
    set vss [expr {$vdd + $width + 3.8}]
    lappend found [list VDD $vdd [expr {$vdd + $width}]] [list VSS $vss [expr {$vss + $width}]]
  }
  return $found
}

set added {}
foreach end [lsort -real [dict keys $ends]] {
  foreach side [dict keys [dict get $ends $end]] {
    foreach net {VDD VSS} {

      # Find the nearest strap of the net that lies over the rail
      set nearest 1e9
      foreach strap [concat [straps_near $end $strap_pitch $strap_offset $strap_width] $added] {
        lassign $strap strap_net low high
        if {$strap_net ne $net} continue
        set over [expr {$side > 0 ? $high - $end : $end - $low}]
        set inner [expr {max(0.0, $side > 0 ? $low - $end : $end - $high)}]
        if {$over >= 0.8} { set nearest [expr {min($nearest, $inner)}] }
      }
      if {$nearest <= $reach} continue

      # Add one in the nearest free gap on the rail's side
      set gap [expr {$side > 0 ? ceil(($end - $first_gap) / $gap_step) : floor(($end - $first_gap) / $gap_step)}]
      while {1} {
        set centre [expr {$first_gap + $gap * $gap_step}]
        set low [expr {$centre - $strap_width / 2.0}]
        set taken [expr {$low < 0.0 || $low + $strap_width > $core_width}]
        foreach strap $added {
          if {abs([lindex $strap 1] - $low) < 0.01} { set taken 1 }
        }
        if {!$taken} break
        set gap [expr {$gap + $side}]
      }
      set distance [expr {$side > 0 ? max(0.0, $low - $end) : max(0.0, $end - $low - $strap_width)}]
      if {$distance >= $nearest} continue
      lappend added [list $net $low [expr {$low + $strap_width}]]
      add_pdn_stripe -grid core -layer M9 -width $strap_width -offset [format %.3f $low] -pitch $strap_pitch \
        -number_of_straps 1 -nets $net
      puts [format "pdn.tcl: rail end at %.3f um, %s strap added at %.3f um" [expr {$core_x0 + $end}] $net [expr {$core_x0 + $low}]]
    }
  }
}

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
