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
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
}

# Write each pin's clock, late and early arrival and slew, in ps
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
  puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $corner [get_name $clocks] $kind [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  incr written
}
close $table
puts "clock_report.tcl: $written clock pins at $corner written to $::env(FLOW_CLOCK_TABLE)"
