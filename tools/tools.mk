# Corvo-BFW tools

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_THREADS := 4
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl threads $(SYNTH_THREADS)

# Place and route, driven by OpenROAD-flow-scripts
PNR_TOOL := laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_THREADS := 8

# Simulation
SIM_TOOL := poppy

# Equivalence of a netlist with the RTL
EQUIV_TOOL := eqcheck
EQUIV_RUN = tools/equiv.sh

# SRAM simulation models as gates, for the equivalence with an earlier release
SRAM_MODEL_RUN = $(SYNTH_TOOL) tools/sram_model.tcl

# Unit by unit equivalence with an earlier release, one thread a job
# A one-thread check still keeps a second thread busy beside its search, at about 1.5 cores a job.
UNIT_THREADS := 1
UNIT_SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl threads $(UNIT_THREADS)
UNIT_EQUIV_RUN = tools/equiv.sh --unit --threads $(UNIT_THREADS)
UNIT_SRAM_MODEL_RUN = $(SYNTH_TOOL) tools/sram_model.tcl threads $(UNIT_THREADS)
