# Corvo-BFW routed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

# Signal wires on M1 to M7 over the cells and SRAMs, with the supply nets and the M8 and M9 layers hidden
set options {}
foreach layer {M8 M9 V7 V8} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -width 800 {*}$options $::env(FLOW_IMAGE)
