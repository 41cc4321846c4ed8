# Corvo-BFW scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16

# Clock source port of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} break
    if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Name of an instance as the timer gives it, without the database's escapes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Full names of the flops that end the paths of a timing query
proc path_end_cells {paths} {
  set cells {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    dict set cells [get_full_name $cell] [get_property $pin lib_pin_name]
  }
  return $cells
}

# Sort the scan flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    utl::error FLW 531 "scan_stitch.tcl: no clock port found behind [$inst getName]"
  }
  lassign $source port inversions
  if {$inversions % 2} {
    utl::error FLW 532 "scan_stitch.tcl: [$inst getName] takes the falling edge of $port, which no chain allows"
  }
  dict lappend domains $port $inst
  dict set domain_of [plain_name $inst] $port
}
foreach port [dict keys $domains] {
  puts "scan_stitch.tcl: [llength [dict get $domains $port]] scan flops on $port"
}
if {[lsort [dict keys $domains]] ne {clk ring_clk}} {
  utl::error FLW 533 "scan_stitch.tcl: scan flops on [dict keys $domains], expected clk and ring_clk"
}

# Find the flops that take data from the other clock
# The timer holds test_mode at 0, so the reset bypass of each synchronizer is not a crossing.
set receivers {}
foreach {from to} {clk ring_clk ring_clk clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1]
  dict for {name pin} [path_end_cells $paths] {
    if {$pin ni {SI SE CLK}} { dict set receivers $name 1 }
  }
}
puts "scan_stitch.tcl: [dict size $receivers] flops take data from the other clock"

# Pair each such flop that feeds one flop alone, a synchronizer's first stage among them, with that flop
# The pair goes into the chain as one piece, so that a first stage's output reaches nothing but its second stage.
set second_stage {}
foreach name [dict keys $receivers] {
  if {![dict exists $domain_of $name]} continue
  set paths [find_timing_paths -from [get_pins $name/CLK] -group_path_count 1000 -endpoint_path_count 1]
  set fed [lsearch -all -inline -not -exact [dict keys [path_end_cells $paths]] $name]
  if {[llength $fed] == 1 && [dict exists $domain_of [lindex $fed 0]]
      && [dict get $domain_of [lindex $fed 0]] eq [dict get $domain_of $name]} {
    dict set second_stage $name [lindex $fed 0]
  }
}
puts "scan_stitch.tcl: [dict size $second_stage] of them feed one flop alone and go right ahead of it"

# Pieces of chain: a flop, or a synchronizer's two stages, at the first flop's place
proc pieces_of {flops second_stage block} {
  set followers [dict values $second_stage]
  set pieces {}
  foreach flop $flops {
    set name [plain_name $flop]
    if {$name in $followers} continue
    set members [list $flop]
    while {[dict exists $second_stage $name] && [llength $members] < 10} {
      set name [dict get $second_stage $name]
      lappend members [$block findInst $name]
    }
    lassign [$flop getLocation] x y
    lappend pieces [list $x $y $members]
  }
  return $pieces
}

# Order pieces in vertical stripes, down the first and up the next, so that both ends lie at the north edge
proc snake {pieces stripe_width} {
  if {![llength $pieces]} { return {} }
  set xs [lmap piece $pieces { lindex $piece 0 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set stripes [expr {max(1, int(round(($x1 - $x0) / (2.0 * $stripe_width)))) * 2}]
  set width [expr {max(1.0, double($x1 - $x0 + 1) / $stripes)}]
  set by_stripe {}
  foreach piece $pieces {
    dict lappend by_stripe [expr {min($stripes - 1, int(([lindex $piece 0] - $x0) / $width))}] $piece
  }
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![dict exists $by_stripe $stripe]} continue
    set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $by_stripe $stripe]]
  }
  return $order
}

# Flops of a chain in order, with no chain ending on a flop that takes data from the other clock
# The last piece that ends on another flop moves to the end whole, so that no pair is split.
proc chain_flops {pieces receivers} {
  for {set last [expr {[llength $pieces] - 1}]} {$last > 0} {incr last -1} {
    if {![dict exists $receivers [plain_name [lindex [lindex $pieces $last 2] end]]]} break
  }
  if {$last < [llength $pieces] - 1} {
    set pieces [concat [lreplace $pieces $last $last] [list [lindex $pieces $last]]]
  }
  set flops {}
  foreach piece $pieces { lappend flops {*}[lindex $piece 2] }
  return $flops
}

# Split the core flops into equal chains, west to east
set stripe_width [expr {3 * $dbu}]
set pieces [lsort -integer -index 0 [pieces_of [dict get $domains clk] $second_stage $block]]
set total [llength [dict get $domains clk]]
set chains {}
set count 0
set group {}
foreach piece $pieces {
  lappend group $piece
  incr count [llength [lindex $piece 2]]
  if {$count >= round(double($total) * ([llength $chains] + 1) / $core_chains) || $piece eq [lindex $pieces end]} {
    lappend chains [list clk [chain_flops [snake $group $stripe_width] $receivers]]
    set group {}
  }
}
if {[llength $chains] != $core_chains} {
  utl::error FLW 534 "scan_stitch.tcl: the core flops make [llength $chains] chains, not $core_chains"
}

# The ring flops make the last chain
set pieces [pieces_of [dict get $domains ring_clk] $second_stage $block]
lappend chains [list ring_clk [chain_flops [snake $pieces $stripe_width] $receivers]]

# Check that every scan flop is in exactly one chain
set placed {}
foreach chain $chains {
  foreach flop [lindex $chain 1] { dict incr placed [plain_name $flop] }
}
set scan_flops [llength [concat {*}[dict values $domains]]]
if {[dict size $placed] != $scan_flops || [tcl::mathop::+ {*}[dict values $placed]] != $scan_flops} {
  utl::error FLW 536 "scan_stitch.tcl: the chains hold [dict size $placed] of $scan_flops scan flops"
}

# Stitch each chain from its scan_in port to its scan_out port
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain index, clock, flops; each flop's SI takes the QN of the one before it"
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 535 "scan_stitch.tcl: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  # Link each SI to the output before it
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach flop $flops {
    set scan_in [$flop findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Move scan_out from its tie cell to the last flop's output
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$tie_net getITerms]]} { odb::dbNet_destroy $tie_net }
  }

  # Write the chain and its wire
  set length 0
  set last [lindex $flops 0]
  foreach flop [lrange $flops 1 end] {
    lassign [$last getLocation] x0 y0
    lassign [$flop getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set last $flop
  }
  puts $chain_file "chain $index $clock [llength $flops]"
  foreach flop $flops { puts $chain_file "  [plain_name $flop]" }
  puts [format "scan_stitch.tcl: chain %2d on %-8s %5d flops, %7.1f um between flops" $index $clock [llength $flops] \
    [expr {double($length) / $dbu}]]
  incr index
}
close $chain_file
puts "scan_stitch.tcl: wrote $::env(RESULTS_DIR)/scan_chains.txt"
