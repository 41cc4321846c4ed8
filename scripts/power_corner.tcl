# Corvo-BFW power at one corner

# Run from the project root with openroad, one corner a session:
#   POWER_CORNER=TT POWER_WORK=DIR openroad -no_splash -exit scripts/power_corner.tcl
# POWER_RATE_SCALE, if set, scales the workload's toggle rates to another core clock.
# DIR holds final.def, final.spef and activity.tcl, and takes the Liberty copies and the report.
set corner $::env(POWER_CORNER)
set work $::env(POWER_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

proc edited_copy {source target pattern replacement} {
  set input [open $source]
  set text [read $input]
  close $input
  set count [regsub -all $pattern $text $replacement text]
  if {!$count} { error "power_corner: nothing to change in $source" }
  set output [open $target w]
  puts -nonewline $output $text
  close $output
  puts "power_corner: $count changes in [file tail $target]"
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $work/final.def

# Read the cells at the corner
# The clock gate's clock arc loses its condition, as in sign-off's power check.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  edited_copy $platform/lib/NLDM/$sequential $work/$sequential \
    {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} {\1}
  read_liberty $work/$sequential
}

# Read the SRAMs, which have a typical view only, whatever the corner
# The read data takes a combinational arc from the clock, as in sign-off's power check.
# Behind the clock-edge arc the timer gives the read data nets no switching power.
foreach sram {fakeram_256x128 fakeram_256x64} {
  edited_copy $platform/lib/NLDM/$sram.lib $work/$sram.lib \
    {(bus\(rd_out\).*?timing_type : )rising_edge;} {\1combinational;}
  read_liberty $work/$sram.lib
}

# Parasitics, drivers and loads
# No clock is defined, so that every pin keeps the activity of the workload. With clocks the timer
# would take the SRAM read data, behind its combinational arc, for clock nets at the clock's rate.
read_spef $work/final.spef
set_cmd_units -capacitance fF
foreach port [get_ports *] {
  switch [get_property $port direction] {
    input { set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port }
    output { set_load 5 $port }
  }
}

# Activity of the workload run
# The file is sign-off's activity of the final netlist, which sets its values in its own namespace.
puts "power_corner: reading the activity"
namespace eval ::so {}
set input [open $work/activity.tcl]
set activity [read $input]
close $input
set apply [string first "foreach \{objects setter\}" $activity]
if {$apply < 0} { error "power_corner: no activity loop in $work/activity.tcl" }
eval [string range $activity 0 [expr {$apply - 1}]]

# Scale the toggle rates to another core clock, with the same toggles on each cycle
# POWER_RATE_SCALE is the new core clock over the workload's. The ring clock and its tree keep their rate.
if {[info exists ::env(POWER_RATE_SCALE)]} {
  set scale $::env(POWER_RATE_SCALE)
  set scaled 0
  foreach name [array names ::so::activity] {
    if {[string match *ring_clk* $name]} { continue }
    lassign $::so::activity($name) density duty
    set ::so::activity($name) [list [expr {$density * $scale}] $duty]
    incr scaled
  }
  puts "power_corner: toggle rates of $scaled pins and ports scaled by $scale"
}
eval [string range $activity $apply end]

# Sort every instance into a group
# The clock tree is every cell that drives a clock net of the layout, clock gates included.
set clock_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_drivers [string map {\\ {}} [$inst getName]] 1
    }
  }
}
puts "power_corner: [dict size $clock_drivers] cells drive clock nets"
set groups {sram clock register combinational}
foreach group $groups { foreach part {internal switching leakage} { set sum($group,$part) 0.0 } }
set table [open $work/instances_$corner.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set group combinational
  if {[string match fakeram_* $cell]} {
    set group sram
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    set group register
  }
  if {[dict exists $clock_drivers [string map {\\ {}} $name]]} { set group clock }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  foreach part {internal switching leakage} { set sum($group,$part) [expr {$sum($group,$part) + [set $part]}] }
  puts $table [join [list $name $cell $group $internal $switching $leakage $total] \t]
}
close $table
puts "power_corner: wrote $work/instances_$corner.tsv"

# Report the groups in mW
puts [format "%-16s %10s %10s %10s %10s" "$corner group" internal switching leakage total]
foreach part {internal switching leakage total} { set all($part) 0.0 }
foreach group $groups {
  set total [expr {$sum($group,internal) + $sum($group,switching) + $sum($group,leakage)}]
  puts [format "%-16s %10.3f %10.3f %10.3f %10.3f" $group \
    [expr {$sum($group,internal) * 1e3}] [expr {$sum($group,switching) * 1e3}] [expr {$sum($group,leakage) * 1e3}] [expr {$total * 1e3}]]
  foreach part {internal switching leakage} { set all($part) [expr {$all($part) + $sum($group,$part)}] }
  set all(total) [expr {$all(total) + $total}]
}
puts [format "%-16s %10.3f %10.3f %10.3f %10.3f" all \
  [expr {$all(internal) * 1e3}] [expr {$all(switching) * 1e3}] [expr {$all(leakage) * 1e3}] [expr {$all(total) * 1e3}]]
