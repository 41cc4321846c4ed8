# Simulator settings

# Four-state event simulator for the bench and the reset check
SIM_FOUR_STATE = poppy sim --threads 4
SIM_FOUR_STATE_TOP = --top

# Two-state compiled simulator, as sign-off runs the bench
SIM_TWO_STATE = verilator --binary --timing -j 4 -Wno-fatal --assert

# Four-state gate-level simulation from X, without delays, for the scan shift
SCAN_SIM = poppy sim --threads 4 -nospecify
SCAN_SIM_TOP = --top

# Two-state run of the design, every register from 0, for the gate reset test
GATE_RESET_SIM = poppy sim --threads 4 --two-state=0 --two-state-module corvo_bfw
GATE_RESET_SIM_TOP = --top
