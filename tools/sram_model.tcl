# Corvo-BFW SRAM model as gates

# Arguments as name value pairs: top, model, netlist, threads
set job [dict create threads 4 {*}$argv]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count [dict get $job threads]

read_liberty [list \
  $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_* ICG*}

# Keep every word as registers, with the model's names
set_memory_limit 40000
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top [dict get $job top] [dict get $job model]
synthesize
write_netlist [dict get $job netlist]
