# Corvo-BFW synthesis

# Arguments as name value pairs: top, sdc, netlist, reports, stages, rtl, threads, gating, boxes
set job [dict create threads 4 gating 1 boxes {} {*}$argv]
foreach name {top sdc netlist reports stages rtl} {
  if {![dict exists $job $name]} { error "synth.tcl: give $name" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set_thread_count [dict get $job threads]

# Cell libraries at SS, LVT first
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# SRAM views last, since the first library sets the units
read_liberty [list $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib]

# Layout views for the wire estimate
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Barred cells
# DFFHQx4 has no scan twin, and scan flops come in only after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints, with the modules in boxes as black boxes
set box_options {}
foreach module [dict get $job boxes] { lappend box_options -blackbox $module }
read_rtl -top [dict get $job top] {*}$box_options {*}[dict get $job rtl]
read_sdc -read_dir /opt/signoff [dict get $job sdc]

# Write the black boxes' ports beside the netlist, for the equivalence check
# The reference that carries them is of no further use, so it goes.
if {[llength [dict get $job boxes]]} {
  set reference [file rootname [dict get $job netlist]]_boxes.v
  write_reference $reference
  file rename -force $reference.boxes [file rootname [dict get $job netlist]].boxes
  file delete $reference
}

# Keep the clock gates
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "synth.tcl: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Keep the reset synchronizers' bypass cells, so that test_mode still blocks the reset pins' arcs
set bypasses [get_cells -hierarchical -filter {ref_name == AOI22x1_ASAP7_75t_L}]
puts "synth.tcl: [llength $bypasses] reset bypass cells kept"
if {[llength $bypasses]} { set_dont_touch $bypasses }

# Gate the clocks of registers that hold, on the ICG cell of the RTL's gates
# Banks of four bits or more get a gate: an ICGx2 clock pin costs about what two flops' clock pins save.
# The sounding receiver's registers stay ungated: their enable comes from the port, and behind a gate the
# port's timing model differed from the flat layout by up to 11 ps.
if {[dict get $job gating]} {
  set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -except {u_front.u_sounding_rx.*}
}

# Build at high effort
# At medium effort release 1.2's RTL took 11,357.8 um2 of cells; high effort took 11,168.9 (1.7% less) in 75 s
# of CPU, where the area goal and max effort gave no less (11,187.4 and 11,172.5).
synthesize -effort high -stages [dict get $job stages]

# Netlist and reports
set reports [dict get $job reports]
file mkdir $reports
write_netlist [dict get $job netlist]
write_register_record $reports/synth_registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_results
