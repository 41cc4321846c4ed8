# Simulator settings

# Four-state event simulator for the bench and the reset check
SIM_FOUR_STATE = poppy sim --threads 4
SIM_FOUR_STATE_TOP = --top

# Two-state compiled simulator, as sign-off runs the bench
# The model is split into files of about 20,000 statements and compiled at -O1 on 8 jobs: as one file at
# the default level the bench took over 20 minutes to compile on one core, and 9 minutes so.
SIM_JOBS ?= 8
SIM_TWO_STATE = verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal --assert --output-split 20000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# Four-state gate-level simulation from X, without delays, for the scan shift
SCAN_SIM = poppy sim --threads 4 -nospecify
SCAN_SIM_TOP = --top

# Two-state run of the design, every register from 0, for the gate reset test
GATE_RESET_SIM = poppy sim --threads 4 --two-state=0 --two-state-module corvo_bfw
GATE_RESET_SIM_TOP = --top

# Options of the gate reset check on the synthesized netlist (tests/reset/gate_reset_netlist.py)
# The RTL runs in four states and from each reference start, the netlist from each netlist start.
# Sixteen random starts keep a register that no reset sets from matching every run by chance.
# The SRAM wrappers' access assertion fires on a random start before the reset arrives, so the
# two-state runs drop the design's assertions.
GATE_NETLIST_SIM_ARGS = --simulator="poppy sim --threads 4" --top-option=--top \
  --start-option="--two-state={start} --two-state-module corvo_bfw --two-state-no-assert" \
  --reference-starts 0 1 random:11 random:12 random:13 random:14 random:15 random:16 random:17 \
    random:18 random:19 random:20 random:21 random:22 random:23 random:24 random:25 random:26 \
  --netlist-starts 0 1 random:31
