# Corvo-BFW clock arrivals at every clock pin

# One corner a session, so that each arrival is that corner's alone
# The typical corner is read for the clock pin slew alone, which sign-off judges there.
set corner $::env(FLOW_CLOCK_CORNER)
set libs [expr {$corner eq "TC" ? [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] : $::env(${corner}_LIB_FILES)}]
foreach lib $libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(FLOW_CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FLOW_CLOCK_SPEF)]} {
  read_spef $::env(RESULTS_DIR)/$::env(FLOW_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Register, clock gate and SRAM clock pins
set pins [get_pins -hierarchical */CLK]
set sram_terms {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  lappend pins $pin
  dict set sram_terms [get_full_name $pin] [$inst findITerm clk]
}

# Trace an SRAM clock pin's feed back to the first net that fans out, with its cells and routed wire in um
proc sram_feed {iterm} {
  set cells {}
  set wire 0.0
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} break
    if {[$net getWire] ne "NULL"} { set wire [expr {$wire + [[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set cells [linsert $cells 0 [[$inst getMaster] getName]]
    set iterm [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
  }
  list [$net getName] [join $cells ,] [format %.1f $wire]
}

# Write each pin's clock, late and early arrival and slew, in ps, and an SRAM pin's feed after them
set table [open $::env(FLOW_CLOCK_TABLE) a]
set written 0
foreach pin $pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $cell {
    ICG* { set kind gate }
    fakeram* { set kind sram }
    default { set kind register }
  }
  set line [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $corner [get_name $clocks] $kind [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  if {$kind eq "sram"} { append line \t[join [sram_feed [dict get $sram_terms [get_full_name $pin]]] \t] }
  puts $table $line
  incr written
}
close $table
puts "clock_report.tcl: $written clock pins at $corner written to $::env(FLOW_CLOCK_TABLE)"
