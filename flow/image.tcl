# Corvo-BFW layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

# SRAMs over the cell density, with the supply straps and rails hidden
set options [list -display_option [list "Heat Maps/Placement Density" true]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { lappend options -display_option [list Layers/$layer false] }
save_image -width 900 {*}$options $::env(FLOW_IMAGE)
