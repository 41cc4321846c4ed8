# Corvo-BFW ECO picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

# Highlight the spares that the ECO took and the nets that it routed again
set report [open $::env(FLOW_ECO_REPORT)]
set spares {}
set nets {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\S+\s+\S+\s+(spare_\S+)} $line -> spare]} { lappend spares $spare }
  if {[regexp {^net (\S+)} $line -> net]} { lappend nets $net }
}
close $report
foreach net $nets { select -type Net -name $net -highlight 0 }
foreach spare $spares { select -type Inst -name $spare -highlight 1 }
puts "eco_image.tcl: [llength $spares] spares and [llength $nets] nets highlighted"

# Draw the top half of the die, where the ring node and the clusters lie, with other signal wires hidden
set options {}
foreach layer {M8 M9 V7 V8} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
save_image -width 900 -area {0 100 270 196.56} {*}$options $::env(FLOW_IMAGE)
exit
