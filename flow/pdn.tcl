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

# Straps at the rail ends
# A rail that ends at an SRAM keep-out or the core edge is fed from one side, and where the nearest stack of
# its net stood several um away a strong clock buffer made the worst drop of releases 1.2 and 1.3. A rail end
# that has no strap of its net over 0.5 um of the rail within 1.5 um of the end gets a narrow strap of that
# net in the middle of the nearest free gap between the regular straps, if that comes closer. The regular
# straps are VSS first, centred 2.16 um into the core and then every 5.4 um, so the gaps' middles lie 4.86 um
# in and every 5.4 um. A strap of 0.544 um leaves 1.6 um to each neighbour; the grid generator drops a wider
# one, or the regular straps beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set strap_width 1.6
set strap_pitch 10.8
set strap_offset 2.16
set extra_width 0.544
set gap_step [expr {$strap_pitch / 2.0}]
set first_gap [expr {$strap_offset + $gap_step / 2.0}]
set reach 1.5

# Collect the rail ends, each with the side on which its row lies
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set ends [format %.3f [expr {double([$box xMin]) / $dbu - $core_x0}]] 1 1
  dict set ends [format %.3f [expr {double([$box xMax]) / $dbu - $core_x0}]] -1 1
}

# List the regular straps near a place as net, centre and width, relative to the core
proc straps_near {place pitch offset width} {
  set found {}
  set first [expr {int(floor(($place - 12.0 - $offset) / $pitch))}]
  for {set k $first} {$k <= $first + 3} {incr k} {
    set vss [expr {$offset + $k * $pitch}]
    lappend found [list VSS $vss $width] [list VDD [expr {$vss + $pitch / 2.0}] $width]
  }
  return $found
}

# Give each end without a near strap of each net one in the nearest free gap on the rail's side
set added {}
foreach end [lsort -real [dict keys $ends]] {
  foreach side [dict keys [dict get $ends $end]] {
    foreach net {VDD VSS} {
      set nearest 1e9
      foreach strap [concat [straps_near $end $strap_pitch $strap_offset $strap_width] $added] {
        lassign $strap strap_net centre width
        if {$strap_net ne $net || $side * ($centre - $end) + $width / 2.0 < 0.5} continue
        set nearest [expr {min($nearest, max(0.0, $side * ($centre - $end) - $width / 2.0))}]
      }
      if {$nearest <= $reach} continue

      set gap [expr {$side > 0 ? ceil(($end + 0.5 - $extra_width / 2.0 - $first_gap) / $gap_step) : floor(($end - 0.5 + $extra_width / 2.0 - $first_gap) / $gap_step)}]
      while {1} {
        set centre [expr {$first_gap + $gap * $gap_step}]
        set taken [expr {$centre < $extra_width || $centre > $core_width - $extra_width}]
        foreach strap $added {
          if {abs([lindex $strap 1] - $centre) < 0.01} { set taken 1 }
        }
        if {!$taken} break
        set gap [expr {$gap + $side}]
      }
      set distance [expr {max(0.0, $side * ($centre - $end) - $extra_width / 2.0)}]
      if {$distance >= $nearest} continue
      lappend added [list $net $centre $extra_width]
      add_pdn_stripe -grid core -layer M9 -width $extra_width -offset [format %.3f $centre] -pitch $strap_pitch \
        -number_of_straps 1 -nets $net
      puts [format "pdn.tcl: rail end at %.3f um, %s strap added at %.3f um, %.2f um from it where the nearest was %.2f um" \
        [expr {$core_x0 + $end}] $net [expr {$core_x0 + $centre}] $distance $nearest]
    }
  }
}

# Regular straps, after the ones at the rail ends, which win where they meet
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing 3.8 -pitch $strap_pitch -offset $strap_offset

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
