# Corvo-BFW generic netlist for the reset trace

# Arguments as name value pairs: top, rtl, gates
set job [dict create {*}$argv]
foreach name {top rtl gates} {
  if {![dict exists $job $name]} { error "reset_netlist.tcl: give $name" }
}
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Enough cells to link, and the SRAM and clock gate views
read_liberty [list \
  $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [list $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib]

# Registers as written
set_register_policy keep
set_keep_registers

# Elaborate and stop at one-bit generic gates
read_rtl -top [dict get $job top] {*}[dict get $job rtl]
synthesize -dump blast=[dict get $job gates] -stop_after blast
