# Corvo-BFW macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc master_size {block master} {
  set dbu [$block getDbUnitsPerMicron]
  set lib_master [[ord::get_db] findMaster $master]
  list [expr {double([$lib_master getWidth]) / $dbu}] [expr {double([$lib_master getHeight]) / $dbu}]
}

# Cells between sounding_tdata and the write data of each SRAM, counted forward through nets and not through SRAMs
proc write_data_distance {block} {
  set distance {}
  set front {}
  foreach bterm [$block getBTerms] {
    if {[string match sounding_tdata* [$bterm getName]]} { lappend front [$bterm getNet] }
  }
  set seen {}
  set step 0
  while {[llength $front] && $step < 1000} {
    incr step
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          if {[string match wd_in* [[$iterm getMTerm] getName]] && ![dict exists $distance [$inst getName]]} {
            dict set distance [$inst getName] $step
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return $distance
}

# Find the SRAMs
set banks [macros_of $block fakeram_256x128]
set buffers [macros_of $block fakeram_256x64]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
  utl::error FLW 501 "floorplan.tcl: expected 8 fakeram_256x128 and 2 fakeram_256x64, found [llength $banks] and [llength $buffers]"
}
lassign [master_size $block fakeram_256x128] bank_width bank_height
lassign [master_size $block fakeram_256x64] buffer_width buffer_height

# The sample buffer is the one whose write data comes from the sounding stream without passing another SRAM
set distance [write_data_distance $block]
set ranked {}
foreach inst $buffers {
  set hops [expr {[dict exists $distance [$inst getName]] ? [dict get $distance [$inst getName]] : 1000}]
  lappend ranked [list $hops [$inst getName] $inst]
}
lassign [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 2 }] sample_buffer estimate_buffer
puts "floorplan.tcl: sample buffer [$sample_buffer getName], estimate buffer [$estimate_buffer getName], write data [lmap entry [lsort -integer -index 0 $ranked] { lrange $entry 0 1 }]"

# Column positions
# The west band takes 38/240 of the core width for the front end and both buffers. The east columns stand at
# the core's east edge: in releases 1.0 to 1.3 a mirrored east band held little but the weight pins and spare
# cells, and the weight pins' wires cross the columns above the SRAMs' M4 obstruction.
set channel 5.5
set band [snap [expr {$core_width * 38.0 / 240.0}] 0.216]
set east_edge 2.16
set west_outer [expr {$core_x0 + $band}]
set west_inner [snap_up [expr {$west_outer + $bank_width + $channel}] 0.054]
set east_outer [snap [expr {$core_x1 - $east_edge - $bank_width}] 0.054]
set east_inner [expr {[snap [expr {$east_outer - $channel - $bank_width}] 0.054]}]

# Bank rows with equal room below, between and above the banks, on the M4 track and row grid
set core_height [expr {$core_y1 - $core_y0}]
set gap [expr {($core_height - 2.0 * $bank_height) / 3.0}]
set lower_y [snap [expr {$core_y0 + $gap}] 2.16]
set upper_y [snap [expr {$core_y0 + 2.0 * $gap + $bank_height}] 2.16]

# Place the banks
# West columns face east (MY) and east columns face west (R0), so every pin looks at the lanes.
set columns [list \
  [list $west_outer MY] [list $west_inner MY] [list $east_inner R0] [list $east_outer R0]]
set index 0
foreach column $columns {
  lassign $column x orient
  foreach y [list $lower_y $upper_y] {
    set inst [lindex $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr index
  }
}

# Place the sample and estimate buffers behind the west outer column, pins west
set buffer_x [expr {[snap [expr {$west_outer - $buffer_width - 1.08}] 0.054]}]
set sample_y [snap [expr {$core_y0 + $core_height / 4.0 - $buffer_height / 2.0}] 2.16]
set estimate_y [snap [expr {$core_y0 + 3.0 * $core_height / 4.0 - $buffer_height / 2.0}] 2.16]
place_macro -macro_name [$sample_buffer getName] -location [list $buffer_x $sample_y] -orientation R0
place_macro -macro_name [$estimate_buffer getName] -location [list $buffer_x $estimate_y] -orientation R0

# Keep the global placer out of the rows between the two banks of each side
# In the reduced outline that band is 8.8 um high, and the placer filled it with vector store cells, whose pins
# took the M2 and M4 tracks that the wires across the bank columns need there (run r09). The blockages are soft,
# so that the detailed placer may still legalize a cell into them.
set gap_bottom [expr {round(($lower_y + $bank_height) * $dbu)}]
set gap_top [expr {round($upper_y * $dbu)}]
# On the east the band runs on to the core edge, since the strip of rows beside the outer column there is too
# narrow for a spare cluster and lies over 40 um from any other.
foreach {left right} [list $west_outer [expr {$west_inner + $bank_width}] $east_inner $core_x1] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] $gap_bottom [expr {round($right * $dbu)}] $gap_top]
  $blockage setSoft
}

# Fix the SRAMs in place
foreach inst [concat $banks $buffers] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan.tcl: %-40s %-16s %s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
