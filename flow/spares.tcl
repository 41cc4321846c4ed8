# Corvo-BFW spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# List a cluster's cells, kind and master
# ASAP7 has no 2:1 multiplexer, so AO22 with one of the inverters on its select serves as one.
set cluster {
  inv INVx2_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} { utl::error FLW 541 "spares.tcl: no tie cell TIELOx1_ASAP7_75t_R" }
set cluster_width 0
foreach {kind name} $cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 541 "spares.tcl: no master $name" }
  incr cluster_width [$master getWidth]
}
incr cluster_width [$tie_master getWidth]

# Keep every point of the rows within this distance of a cluster
# Legalization moves the cells by up to 2 um, so 38 um here keeps them within 40 um placed.
set reach [expr {38.0 * $dbu}]

# Collect the row segments and the soft blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $rows]} { utl::error FLW 542 "spares.tcl: the block has no rows" }

# Find the nearest place in a row, outside the blockages, for a cluster's lower left corner
proc spare_place {x y rows blockages width} {
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    if {$x1 - $x0 < $width} continue
    set px [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set px [expr {$x0 + int(($px - $x0) / $site) * $site}]
    set blocked 0
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$px < $bx1 && $px + $width > $bx0 && $y0 < $by1 && $y1 > $by0} { set blocked 1 }
    }
    if {$blocked} continue
    set distance [expr {hypot($px + $width / 2 - $x, ($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $y0 $orient] }
  }
  return [lrange $best 1 end]
}

# Measure the largest distance from a point of the rows, sampled every step, to the nearest cluster centre
# Points under a soft blockage are left out, since the placer puts no logic there.
proc spare_reach {rows places width step blockages} {
  set worst 0
  set last_y ""
  foreach row [lsort -integer -index 1 $rows] {
    lassign $row x0 y0 x1 y1
    if {$last_y ne "" && $y0 - $last_y < $step && $y0 != $last_y} continue
    set last_y $y0
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set blocked 0
      foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y0 >= $by0 && $y0 < $by1} { set blocked 1 }
      }
      if {$blocked} continue
      set nearest ""
      foreach place $places {
        lassign $place px py
        set distance [expr {hypot($px + $width / 2 - $x, $py - $y0)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

# Choose the grid of clusters
# Start from the pitch at which a square grid's centres reach every point, and refine the coarser axis until the rows are covered.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($reach * sqrt(2))))}]
set lines [expr {int(ceil($core_height / ($reach * sqrt(2))))}]
set step [expr {2 * $dbu}]
while 1 {
  set places {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
      set y [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]
      set place [spare_place $x $y $rows $blockages $cluster_width]
      if {![llength $place]} { utl::error FLW 543 "spares.tcl: no row fits a cluster near ($x, $y)" }
      lappend places [list {*}$place $line $column]
    }
  }
  set worst [spare_reach $rows $places $cluster_width $step $blockages]
  if {$worst <= $reach} break
  if {$columns * $lines > 10000} { utl::error FLW 544 "spares.tcl: no grid of clusters reaches every row" }
  if {$core_width / $columns >= $core_height / $lines} { incr columns } else { incr lines }
}
puts [format "spares.tcl: %d x %d clusters, every row point within %.1f um of one" $columns $lines [expr {$worst / $dbu}]]

# Place each cluster in one row, tie cell first, and tie every input low
# The flops stay free of dont_touch, which would stop the tree builder, and their clock pins stay off the clock nets.
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "# cluster, lower left corner x and y in um, cells"
set count 0
foreach place $places {
  lassign $place x y orient line column
  set prefix spare_${line}_${column}
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set members [list $tie tie]
  set numbers {}
  foreach {kind name} $cluster {
    dict incr numbers $kind
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_[expr {[dict get $numbers $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend members $inst $kind
  }
  foreach {inst kind} $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$kind ne "dff"} { $inst setDoNotTouch 1 }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%-14s %8.3f %8.3f %d" $prefix [expr {double([lindex $place 0]) / $dbu}] \
    [expr {double([lindex $place 1]) / $dbu}] [expr {[llength $members] / 2}]]
  incr count [expr {[llength $members] / 2}]
}

# Join the new cells to the supply nets
global_connect

puts $report "total [llength $places] clusters, $count cells"
close $report
puts "spares.tcl: [llength $places] clusters, $count spare and tie cells, counted apart from the synthesized cells"
