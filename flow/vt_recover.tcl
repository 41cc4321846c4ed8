# Corvo-BFW threshold recovery by slack

# Slow corner alone: a slower data cell only adds hold margin, so setup at SS decides
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(WC_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(FLOW_VT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Time the functional mode on extracted wires, as sign-off does
# The timer reads the wires back from a SPEF file: timed on the extraction in memory, setup read 52 ps better
# and hold 45 ps worse than on the same wires from the file.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_vt.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_VT_SDC)
set_propagated_clock [all_clocks]

# Worst slack in ps; the timer's own figure is in seconds
proc worst {min_max} { expr {[sta::worst_slack_cmd $min_max] * 1e12} }

# Keep setup and hold no worse than this margin, or than they were where they were less
set margin 15.0
set setup_floor [expr {min([worst max], $margin)}]
set hold_floor [expr {min([worst min], $margin)}]
set slew_before [sta::max_slew_violation_count]
proc leakage {} { lindex [sta::design_power [sta::cmd_corner]] 2 }
set leakage_before [leakage]
puts [format "vt_recover.tcl: before, setup %.1f ps, hold %.1f ps, %d slew misses, leakage %.3f mW" [worst max] \
  [worst min] $slew_before [expr {$leakage_before * 1e3}]]

# Worst setup slack at a cell's outputs
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# List the logic cells of the faster thresholds, off the clock network, with their slack
# Clock buffers and gates keep their threshold, so the tree's balance stays as built.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
  if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} $base]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} continue
  set target [$db findMaster ${base}_ASAP7_75t_R]
  if {$target eq "NULL"} continue
  lappend candidates [list $inst [cell_slack $inst] $target [$inst getMaster]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "vt_recover.tcl: [llength $candidates] LVT and SLVT logic cells off the clock network"

# Swap in rounds by slack, and take back each cell whose own slack then falls under the margin
set swapped 0
foreach bound {150.0 80.0 40.0 20.0} {
  set round {}
  foreach entry $candidates {
    lassign $entry inst slack target original
    if {$slack < $bound || [$inst getMaster] eq $target} continue
    $inst swapMaster $target
    lappend round $entry
  }
  for {set pass 0} {$pass < 6} {incr pass} {
    set back 0
    foreach entry $round {
      lassign $entry inst slack target original
      if {[$inst getMaster] ne $target} continue
      if {[cell_slack $inst] < $margin} {
        $inst swapMaster $original
        incr back
      }
    }
    if {[worst max] >= $setup_floor && [worst min] >= $hold_floor
        && [sta::max_slew_violation_count] <= $slew_before} break
    if {$back == 0} {
      # Take back the whole round where single cells cannot restore the floors
      foreach entry $round {
        lassign $entry inst slack target original
        $inst swapMaster $original
      }
      puts "vt_recover.tcl: round at $bound ps taken back"
      break
    }
  }
  set kept 0
  foreach entry $round {
    if {[[lindex $entry 0] getMaster] eq [lindex $entry 2]} { incr kept }
  }
  incr swapped $kept
  puts [format "vt_recover.tcl: cells over %.0f ps, %d swapped to RVT, %d kept; setup %.1f ps, hold %.1f ps" \
    $bound [llength $round] $kept [worst max] [worst min]]
}

puts [format "vt_recover.tcl: after, %d cells to RVT, setup %.1f ps, hold %.1f ps, %d slew misses, leakage %.3f mW" \
  $swapped [worst max] [worst min] [sta::max_slew_violation_count] [expr {[leakage] * 1e3}]]
write_db $::env(RESULTS_DIR)/$::env(FLOW_VT_ODB)
