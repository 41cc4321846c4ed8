# Corvo-BFW timing model of one corner

# Read one corner alone, so that the model holds only its delays
set corner $::env(FLOW_VIEWS_CORNER)
set libs [expr {$corner eq "TC" ? [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] : $::env(${corner}_LIB_FILES)}]
foreach lib $libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb

# Routed constraints and parasitics
# The SDC has no driving cells, which the model would otherwise count into every arc from the clock pins.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the model
set library $::env(FLOW_VIEWS_LIBRARY)
set written $::env(FLOW_VIEWS_LIB).full
write_timing_model -library_name $library -cell_name corvo_bfw $written

# Find the derates of every cell and net
# The writer leaves them out of the clock-to-output and combinational arcs, though its setup and hold arcs
# hold them, so those delays are scaled here. That needs one late and one early factor for cells and nets.
set factors {}
set sdc [open $::env(FLOW_VIEWS_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$} $line -> side factor kind]} {
    dict lappend factors $side $factor
  }
}
close $sdc
foreach side {early late} {
  set found [lsort -unique [expr {[dict exists $factors $side] ? [dict get $factors $side] : {}}]]
  if {[llength $found] != 1} { error "views_model: $side derates of cells and nets are {$found}, not one factor" }
  set derate($side) $found
}

# Scale a table's values
proc scale_values {line factor} {
  regexp {^(\s*values\(|\s*)(.*)$} $line -> head rest
  set scaled [regsub -all {(-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?)} $rest {[format %.3f [expr {\1 * $factor}]]}]
  return $head[subst -nobackslashes -novariables $scaled]
}

# Copy the model under the project's title, with the delay arcs derated
# Groups with an sdf_cond hold the early delays.
set source [open $written]
set model [open $::env(FLOW_VIEWS_LIB) w]
gets $source
set period [format %.0f [get_property [get_clocks clk] period]]
set grade [format %.1f [expr {1000.0 / $period}]]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_size [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $model "/* Corvo-BFW timing model $library, the $grade GHz grade (clk at $period ps) in a die of $die_size,"
puts $model "   func mode, written by flow/views_model.tcl (make views)"
puts $model "   from the routed database and its parasitics, with the func SDC less its driving cells,"
puts $model "   and its clock-to-output and combinational delays derated by $derate(late) late and $derate(early) early */"
set group {}
while {[gets $source line] >= 0} {
  if {![llength $group] && ![regexp {^\s*timing\(\) \{} $line]} {
    puts $model $line
    continue
  }
  lappend group $line
  if {[regexp {^\s*timing\(\) \{} $line]} { set depth 0 }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue

  # Scale the cell delays of a whole delay arc
  set text [join $group "\n"]
  set group {}
  if {![regexp {timing_type : (rising_edge|falling_edge|combinational);} $text]} {
    puts $model $text
    continue
  }
  set factor [expr {[string match {*sdf_cond*} $text] ? $derate(early) : $derate(late)}]
  set table ""
  foreach row [split $text "\n"] {
    regexp {^\s*(\w+)\(\w+\) \{} $row -> table
    if {$table in {cell_rise cell_fall} && [regexp {^\s*(values\(|")} $row]} {
      set row [scale_values $row $factor]
    }
    puts $model $row
  }
}
close $source
close $model
file delete $written
puts "views_model: wrote $::env(FLOW_VIEWS_LIB)"
