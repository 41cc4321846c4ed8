# Layout database to Verilog, without taps

read_db $::env(FLOW_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(FLOW_VERILOG)
