# Corvo-BFW build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/corvo_bfw.toml

include tools/sim.mk
-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
MODEL_FILES := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v tb/models/AOI22x1_ASAP7_75t_L.v
# Run names: the case name for a case run, else the test name
RUN_NAME := sed 's/^+test=case .*+case=\([^ ]*\).*/\1/; s/^+test=\([^ ]*\).*/\1/'
TESTS := $(shell $(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | $(RUN_NAME))

.PHONY: all cases schedule sim bench pacing xcheck gate-reset gate-reset-rtl gate-reset-netlist gate-reset-netlist-fault \
  resets resets-netlist resets-netlist-fault equiv-release signoff signoff-record clean

all: sim

# Test cases from the fixed-point model
cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# Bank schedules for every lane count, with their proof
schedule:
	$(PYTHON) scripts/bank_schedule.py --check

# Bench in the two-state simulator, every run
ifdef LANES
sim: sim-lanes-$(LANES)
else
build/sim/obj/Vcorvo_bfw_tb: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	mkdir -p build/sim
	$(SIM_TWO_STATE) --top-module corvo_bfw_tb -Mdir build/sim/obj $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

sim: build/sim/obj/Vcorvo_bfw_tb
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > build/sim/plusargs.txt
	@set -e; while IFS= read -r args; do \
	  run=$$(echo "$$args" | $(RUN_NAME)); \
	  echo "run $$run ($$args)"; \
	  build/sim/obj/Vcorvo_bfw_tb $$args > build/sim/$$run.log 2>&1 < /dev/null || { tail -20 build/sim/$$run.log; exit 1; }; \
	  grep "^BENCH" build/sim/$$run.log | tail -1; \
	  ! grep -q "^BENCH FAIL" build/sim/$$run.log || { grep -m10 "^ERROR" build/sim/$$run.log; exit 1; }; \
	  grep -q "^BENCH PASS" build/sim/$$run.log || exit 1; \
	done < build/sim/plusargs.txt
endif

# Share of offered sounding beats that the core holds off, in the workload run at full input rate
# make pacing LANES=n runs it on the copy of the sources with that lane count.
PACING_TEST ?= workload
ifdef LANES
PACING_SOURCE := lanes-source-$(LANES)
PACING_RTL = $(addprefix $(LANES_WORK)/L$(LANES)/source/,$(RTL_FILES))
PACING_WORK := build/pacing/L$(LANES)
else
PACING_SOURCE :=
PACING_RTL = $(RTL_FILES)
PACING_WORK := build/pacing/product
endif

pacing: $(PACING_SOURCE)
	mkdir -p $(PACING_WORK)
	$(SIM_TWO_STATE) --top-module corvo_pacing_probe -Mdir $(PACING_WORK)/obj $(PACING_RTL) $(MODEL_FILES) $(BENCH_FILES) \
	  tests/pacing/corvo_pacing_probe.sv > $(PACING_WORK)/build.log 2>&1 || { tail -20 $(PACING_WORK)/build.log; exit 1; }
	$(PACING_WORK)/obj/Vcorvo_pacing_probe +test=$(PACING_TEST) > $(PACING_WORK)/$(PACING_TEST).log 2>&1 \
	  || { tail -20 $(PACING_WORK)/$(PACING_TEST).log; exit 1; }
	@grep "^BENCH\|^FIGURE\|^PACING" $(PACING_WORK)/$(PACING_TEST).log
	@grep -q "^BENCH PASS" $(PACING_WORK)/$(PACING_TEST).log && grep -q "^PACING [0-9]* slots" $(PACING_WORK)/$(PACING_TEST).log

# Four-state check that no control output is unknown after reset
xcheck:
	mkdir -p build/xcheck
	$(SIM_FOUR_STATE) $(SIM_FOUR_STATE_TOP) corvo_bfw_xcheck_tb $(RTL_FILES) $(MODEL_FILES) \
	  tests/xcheck/corvo_bfw_xcheck_tb.sv > build/xcheck/xcheck.log 2>&1 || true
	@tail -3 build/xcheck/xcheck.log
	@grep -q "^XCHECK PASS" build/xcheck/xcheck.log

# Registers behind clock gates take the reset with the gates closed at power-up
# The RTL run covers the gates of the RTL by name, the netlist run every gate of the synthesized netlist.
gate-reset: gate-reset-rtl gate-reset-netlist

gate-reset-rtl:
	mkdir -p build/gate_reset
	$(GATE_RESET_SIM) $(GATE_RESET_SIM_TOP) corvo_bfw_gate_reset_tb $(RTL_FILES) $(MODEL_FILES) \
	  tests/reset/corvo_bfw_gate_reset_tb.sv > build/gate_reset/run.log 2>&1 || true
	@grep "^gate_reset\|^ERROR\|^GATE RESET" build/gate_reset/run.log
	@grep -q "^GATE RESET PASS" build/gate_reset/run.log

GATE_NETLIST_CHECK = $(PYTHON) tests/reset/gate_reset_netlist.py $(GATE_NETLIST_SIM_ARGS) \
  --netlist $(FLOW_RESULTS)/1_synth.v --registers $(FLOW_REPORTS)/synth_registers.tsv \
  --rtl-json design.json --cells $(FLOW_SCAN)/cells.v --work build/gate_reset_netlist/$(FLOW_VARIANT)

gate-reset-netlist: $(FLOW_NETLIST) $(FLOW_SCAN)/cells.v
	$(GATE_NETLIST_CHECK)

# The same check on a copy with the ENA of the gate in front of the most reset registers tied low
gate-reset-netlist-fault: $(FLOW_NETLIST) $(FLOW_SCAN)/cells.v
	$(GATE_NETLIST_CHECK) --plant-fault

# Reset assertion reaches sampled inputs only through a flop of their clock, and every
# reset synchronizer has its stages
resets:
	mkdir -p build/resets
	$(PYTHON) scripts/check_resets.py --keep build/resets/corvo_bfw.json

# The same trace on the synthesized netlist, or on the netlist that RESET_NETLIST names
RESET_NETLIST ?= $(FLOW_NETLIST)
RESET_NETLIST_WORK = build/resets/$(notdir $(patsubst %/,%,$(dir $(RESET_NETLIST))))/$(notdir $(basename $(RESET_NETLIST)))

resets-netlist: $(RESET_NETLIST)
	$(PYTHON) scripts/check_resets.py --netlist $(RESET_NETLIST) --keep $(RESET_NETLIST_WORK)/netlist.json

# The stage count on a copy of the netlist with the first stage of u_link.u_ring_reset_sync dropped
resets-netlist-fault: $(RESET_NETLIST)
	$(PYTHON) scripts/check_resets.py --netlist $(RESET_NETLIST) --keep $(RESET_NETLIST_WORK)/netlist.json \
	  --plant-fault --fault-chain u_link.u_ring_reset_sync

# Sign-off checks that need only the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Every stage from synthesis to GDS, the project's own checks, then the whole sign-off
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) layout
	$(MAKE) views
	$(MAKE) xcheck gate-reset gate-reset-netlist-fault resets resets-netlist resets-netlist-fault scan-sim \
	  scan-sim-break check-views equiv-units
	$(MAKE) resets-netlist RESET_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(PYTHON) scripts/bank_schedule.py --check
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)

# The same run, writing its figures to runs/signoff.csv
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

clean:
	rm -rf build/sim build/signoff

# Bench at every lane count, each from its own copy of design.json and rtl/
# with the LANES line of the package replaced. make sim LANES=n runs one.
LANES_COUNTS := 3 4 5 6
LANES_WORK := build/lanes
LANES_JOBS ?= 4
LANES_RUN_SECONDS ?= 900

.PHONY: sim-lanes $(addprefix sim-lanes-,$(LANES_COUNTS)) $(addprefix lanes-source-,$(LANES_COUNTS))

# Copy the sources, rewriting the package only when its text changes
$(addprefix lanes-source-,$(LANES_COUNTS)): lanes-source-%:
	@mkdir -p $(LANES_WORK)/L$*/source/rtl
	@rsync -a --delete --exclude corvo_pkg.sv rtl/ $(LANES_WORK)/L$*/source/rtl/
	@cp -p design.json $(LANES_WORK)/L$*/source/design.json
	@sed 's/^\( *localparam int LANES = \)[0-9]*;/\1$*;/' rtl/corvo_pkg.sv > $(LANES_WORK)/L$*/corvo_pkg.sv.new
	@grep -q '^ *localparam int LANES = $*;' $(LANES_WORK)/L$*/corvo_pkg.sv.new \
	  || { echo "FAIL L=$*: no LANES line in rtl/corvo_pkg.sv"; exit 1; }
	@cmp -s $(LANES_WORK)/L$*/corvo_pkg.sv.new $(LANES_WORK)/L$*/source/rtl/corvo_pkg.sv \
	  && rm $(LANES_WORK)/L$*/corvo_pkg.sv.new \
	  || mv $(LANES_WORK)/L$*/corvo_pkg.sv.new $(LANES_WORK)/L$*/source/rtl/corvo_pkg.sv
	@echo "lanes: L=$* sources in $(LANES_WORK)/L$*/source"

# Build the bench at one lane count and run every run, four at a time
LANES_PLUSARGS := $(LANES_WORK)/plusargs.txt

$(addprefix sim-lanes-,$(LANES_COUNTS)): sim-lanes-%: lanes-source-%
	@echo "lanes: L=$* building the bench"
	@cd $(LANES_WORK)/L$*/source && $(SIM_TWO_STATE) --top-module corvo_bfw_tb -Mdir ../obj \
	  $(RTL_FILES) $(addprefix $(CURDIR)/,$(MODEL_FILES) $(BENCH_FILES)) > ../build.log 2>&1 \
	  || { tail -20 $(LANES_WORK)/L$*/build.log; echo "FAIL L=$* build"; exit 1; }
	@mkdir -p $(LANES_WORK)/L$*/runs
	@rm -f $(LANES_WORK)/L$*/runs/*.log
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  | while IFS= read -r args; do echo "$$(echo "$$args" | $(RUN_NAME)) $$args"; done > $(LANES_PLUSARGS)
	@echo "lanes: L=$* running $(words $(TESTS)) runs, $(LANES_JOBS) at a time"
	@xargs -P $(LANES_JOBS) -L 1 sh -c \
	  'run=$$0; timeout $(LANES_RUN_SECONDS) $(LANES_WORK)/L$*/obj/Vcorvo_bfw_tb "$$@" > $(LANES_WORK)/L$*/runs/$$run.log 2>&1; \
	   echo "L=$* $$run: $$(grep "^BENCH" $(LANES_WORK)/L$*/runs/$$run.log | tail -1)"' < $(LANES_PLUSARGS)
	@failed=0; first=; for run in $(TESTS); do \
	  log=$(LANES_WORK)/L$*/runs/$$run.log; \
	  if ! grep -q "^BENCH PASS" $$log || grep -q "^BENCH FAIL" $$log; then \
	    failed=$$((failed + 1)); first=$${first:-$$run}; \
	    echo "FAIL L=$* run $$run: $$(grep -m1 "%Error\|^ERROR\|Assertion failed\|^BENCH FAIL" $$log || tail -1 $$log)"; \
	  fi; \
	done; \
	grep -h "^FIGURE deadline" $(LANES_WORK)/L$*/runs/workload.log 2>/dev/null | sed 's/^/L=$* /'; \
	if [ $$failed = 0 ]; then echo "PASS L=$*: $(words $(TESTS)) of $(words $(TESTS)) runs"; \
	else echo "FAIL L=$*: $$failed of $(words $(TESTS)) runs fail, first run $$first"; exit 1; fi

# One result line for every lane count
sim-lanes:
	@mkdir -p $(LANES_WORK)
	@for lanes in $(LANES_COUNTS); do \
	  $(MAKE) --no-print-directory sim-lanes-$$lanes > $(LANES_WORK)/sim-lanes-$$lanes.log 2>&1; \
	  grep "^FAIL\|^PASS" $(LANES_WORK)/sim-lanes-$$lanes.log | tail -1 | grep . || echo "FAIL L=$$lanes: no result"; \
	done; \
	! grep -q "^FAIL" $(addprefix $(LANES_WORK)/sim-lanes-,$(addsuffix .log,$(LANES_COUNTS)))

# Unit testbenches, each built and run in its own folder under build/unit
UNIT_BENCHES := front_end mac_array normalizer ring_link

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p build/unit/$*
	@echo "unit: building $*_tb"
	@$(SIM_TWO_STATE) --top-module $*_tb -Mdir build/unit/$*/obj $(RTL_FILES) $(MODEL_FILES) tests/unit/$*_tb.sv \
	  > build/unit/$*/build.log 2>&1 || { tail -20 build/unit/$*/build.log; echo "FAIL $*: build"; exit 1; }
	@$(PYTHON) tests/unit/run_unit.py $* build/unit/$*/obj/V$*_tb build/unit/$*

# Every bench, with one result line each
unit:
	@mkdir -p build/unit
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory unit-$$bench 2>&1 | tee build/unit/$$bench.log; \
	  grep -q "^PASS $$bench:" build/unit/$$bench.log || failed=1; \
	  grep -q "^PASS $$bench:\|^FAIL $$bench:" build/unit/$$bench.log || echo "FAIL $$bench: no result"; \
	done; exit $$failed
