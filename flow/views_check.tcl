# Corvo-BFW port timing of the flat layout or of its model

# Read the corner, then either the routed design or the model in a wrapper
set corner $::env(FLOW_VIEWS_CORNER)
set side $::env(FLOW_VIEWS_SIDE)
if {$side eq "flat"} {
  set libs [expr {$corner eq "TC" ? [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] : $::env(${corner}_LIB_FILES)}]
  foreach lib $libs { read_liberty $lib }
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(FLOW_VIEWS_LEF)
  read_liberty $::env(FLOW_VIEWS_LIB)
  read_verilog $::env(FLOW_VIEWS_WRAPPER)
  link_design corvo_bfw_wrapper
}

# Clocks at the pins, with neither uncertainty nor driving cells
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]

# Propagate the clocks, through the tree or through the model's clock tree arcs
set_propagated_clock [all_clocks]

# Zero port delays, so that each slack is a period less a setup or clock-to-output time
set core_ports {sounding_* weight_*}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_ports {ring_in_* ring_out_* scan_in[16] scan_out[16]}
foreach {clock ports} [list clk $core_ports ring_clk $ring_ports] {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach port [concat $inputs $outputs] { dict set period [get_full_name $port] [get_property [get_clocks $clock] period] }
}

# Resets as inputs of both clocks, timed in each domain apart
# The model carries the reset pins as setup arcs to each clock, not as the func SDC's wire bound.
set resets [get_ports {rst_n ring_rst_n}]
set_input_delay 0 -clock clk $resets
set_input_delay 0 -clock ring_clk -add_delay $resets
set_false_path -hold -from $resets
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

# Time the flat design with the func SDC's derates, which the model's arcs already hold
if {$side eq "flat"} {
  set sdc [open $::env(FLOW_VIEWS_SDC)]
  foreach line [split [read $sdc] "\n"] {
    if {[string match {set_timing_derate *} $line]} { eval $line }
  }
  close $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Write each port's period and worst late and early slack, and each reset's worst slack in each domain
set table [open $::env(FLOW_VIEWS_TABLE) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk VDD VSS}} continue
  if {$name in {rst_n ring_rst_n}} {
    foreach clock {clk ring_clk} {
      set slack INF
      foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -group_path_count 1] {
        set slack [expr {$slack eq "INF" ? [get_property $end slack] : min($slack, [get_property $end slack])}]
      }
      set budget [get_property [get_clocks $clock] period]
      puts $table [join [list $name@$clock input $budget $slack INF] "\t"]
    }
    continue
  }
  set budget [expr {[dict exists $period $name] ? [dict get $period $name] : "-"}]
  puts $table [join [list $name [get_property $port direction] $budget \
    [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $table
puts "views_check: wrote $::env(FLOW_VIEWS_TABLE)"
