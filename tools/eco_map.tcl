# Corvo-BFW ECO logic onto spare cells

# Arguments as name value pairs: source, netlist, cells
set job [dict create {*}$argv]
foreach name {source netlist cells} {
  if {![dict exists $job $name]} { error "eco_map.tcl: give $name" }
}
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 1

# Cell libraries at SS
read_liberty [list \
  $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz]

# Bar every cell but the spare masters
# The mapper wants a buffer among its cells; a netlist that uses it is refused after mapping.
set allowed [list {*}[dict get $job cells] BUFx2_ASAP7_75t_R]
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $allowed} { lappend barred $cell }
}
set_dont_use $barred
puts "eco_map.tcl: [llength $allowed] spare masters free, [llength $barred] cells barred"

# Logic for area, with no port buffers
read_rtl -top eco_patch [dict get $job source]
set_port_buffer -none
synthesize -goal area
write_netlist -noattr [dict get $job netlist]
report_cell_usage
