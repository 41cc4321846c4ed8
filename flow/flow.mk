# Corvo-BFW layout flow

# Leave the including Makefile's default goal alone
FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)

export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/corvo_bfw/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/corvo_bfw/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/corvo_bfw/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_STAGES := $(FLOW_WORK)/stages/$(FLOW_VARIANT)
FLOW_TOP ?= corvo_bfw

# Sources: the working tree, or the frozen copy that flow-snapshot makes
FLOW_SOURCE ?= .
FLOW_RTL ?= $(addprefix $(FLOW_SOURCE)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_SOURCE)/design.json'))['files']))"))
FLOW_SDC := constraints/corvo_bfw_func.sdc
FLOW_SYNTH_SDC ?= $(FLOW_SDC)
FLOW_LAYOUT_SDC := constraints/corvo_bfw_layout.sdc
# Pin names, edges and order that every layout keeps: release 1.1's
FLOW_PIN_ORDER := signoff/release_1_1_start.def
FLOW_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ORFS_ARGS)

# Stamps hold the hashes of a stage's inputs, and their date moves only when a hash does.
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "flow: $(1) inputs unchanged"; \
	 else mv $@.new $@; echo "flow: $(1) inputs changed"; fi
endef

# Write a stage's database as DEF for the checks and sign-off
# The DEF rules below have an empty recipe, so that make reads the date of the DEF again after its database.
define flow_def
	FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_DEF=$(FLOW_RESULTS)/$(1).def \
	  $(PNR_EXE) -exit flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1
endef

.PHONY: synth floorplan place cts route final gds layout scan-sim scan-sim-break flow-ci equiv equiv-place speed-paths \
  layout-image layout-image-routed placement-image flow-snapshot flow-clean equiv-release equiv-units equiv-units-three FORCE

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/3_place_timing.txt

# Synthesis
$(FLOW_STAMPS)/synth.sha: FORCE
	$(call flow_stamp,synthesis,$(FLOW_RTL) tools/synth.tcl $(FLOW_SYNTH_SDC) $(FLOW_SDC))

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	rm -rf $(FLOW_STAGES)
	$(SYNTH_RUN) top $(FLOW_TOP) sdc $(FLOW_SYNTH_SDC) netlist $@ reports $(FLOW_REPORTS) \
	  stages $(FLOW_STAGES) rtl "$(FLOW_RTL)" > $(FLOW_LOGS)/1_0_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/1_0_netlist.log; exit 1; }
	cp $@ $(FLOW_RESULTS)/1_2_yosys.v

# Floorplan: outline, macros, taps, grid, pins and scan flops
$(FLOW_STAMPS)/floorplan.sha: $(FLOW_NETLIST) FORCE
	$(call flow_stamp,floorplan,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_LAYOUT_SDC) flow/config.mk flow/outline.py \
	  flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	python3 flow/outline.py $(FLOW_NETLIST) $(FLOW_OUTLINE_ARGS) --make $(FLOW_WORK)/outline_$(FLOW_VARIANT).mk --json $(FLOW_REPORTS)/outline.json
	cp $(FLOW_LAYOUT_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth do-floorplan
	$(call flow_def,2_floorplan)

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	@:

# Global placement
$(FLOW_STAMPS)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call flow_stamp,placement,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk \
	  flow/scan_stitch.tcl flow/place_ports.tcl flow/spares.tcl)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_def,3_3_place_gp)

# Repair, detailed placement and setup repair
$(FLOW_STAMPS)/detail.sha: $(FLOW_RESULTS)/3_3_place_gp.odb FORCE
	$(call flow_stamp,detailed placement,$(FLOW_RESULTS)/3_3_place_gp.odb flow/place_repair.tcl)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/detail.sha
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_def,3_place)

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	@:

$(FLOW_REPORTS)/3_place_timing.txt: $(FLOW_RESULTS)/3_place.odb flow/timing.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=3_place_timing \
	  FLOW_TIMING_ODB=3_place.odb FLOW_TIMING_REPORT=$@

# Clock tree, with the SRAM clocks hung ahead of their registers
cts: $(FLOW_RESULTS)/4_cts.def $(FLOW_REPORTS)/4_cts_timing.txt

$(FLOW_STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb FORCE
	$(call flow_stamp,clock tree,$(FLOW_RESULTS)/3_place.odb flow/cts_before.tcl flow/cts_after.tcl)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) do-4_1_cts do-4_cts
	$(call flow_def,4_cts)

$(FLOW_RESULTS)/4_cts.def: $(FLOW_RESULTS)/4_cts.odb
	@:

$(FLOW_REPORTS)/4_cts_timing.txt: $(FLOW_RESULTS)/4_cts.odb flow/timing.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=4_cts_timing \
	  FLOW_TIMING_ODB=4_cts.odb FLOW_TIMING_REPORT=$@ FLOW_TREE_BUILT=1

# Global route with repair, detailed route and filler cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_STAMPS)/grt.sha: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call flow_stamp,global route,$(FLOW_RESULTS)/4_cts.odb flow/config.mk flow/grt_before.tcl)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_STAMPS)/route.sha: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call flow_stamp,detailed route,$(FLOW_RESULTS)/5_1_grt.odb)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and netlist, with extraction
FLOW_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,WC BC,$(FLOW_REPORTS)/6_final_timing_$(mode)_$(corner).txt))

final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final_clock.txt $(FLOW_FINAL_TIMING) \
  $(FLOW_REPORTS)/6_final_check.txt

$(FLOW_STAMPS)/final.sha: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call flow_stamp,final,$(FLOW_RESULTS)/5_route.odb flow/final_before.tcl flow/vt_recover.tcl $(FLOW_SDC))

# Fill, then LVT and SLVT logic cells with setup to spare swapped to RVT in place, then the final database
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=6_1_vt \
	  FLOW_VT_ODB=6_1_fill.odb FLOW_VT_SDC=$(CURDIR)/$(FLOW_SDC)
	$(FLOW_ORFS) do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.odb
	@:

# Routed timing in each mode and corner, on the extracted parasitics
$(FLOW_FINAL_TIMING): $(FLOW_REPORTS)/6_final_timing_%.txt: $(FLOW_RESULTS)/6_final.odb flow/timing.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=6_final_timing_$* \
	  FLOW_TIMING_ODB=6_final.odb FLOW_TIMING_SPEF=6_final.spef FLOW_TIMING_REPORT=$@ FLOW_TREE_BUILT=1 \
	  FLOW_TIMING_SDC=$(CURDIR)/constraints/corvo_bfw_$(word 1,$(subst _, ,$*)).sdc FLOW_TIMING_CORNER=$(word 2,$(subst _, ,$*))

# Floorplan checks and those of the routed layout
$(FLOW_REPORTS)/6_final_check.txt: $(FLOW_RESULTS)/6_final.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $< --outline $(FLOW_REPORTS)/outline.json --config flow/config.mk \
	  --pdn flow/pdn.tcl --pin-order $(FLOW_PIN_ORDER) --placed --final > $@.new; status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@

# GDS, merged with the cell layouts by the stock KLayout script
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_ORFS) do-gds

# Clock tree figures of the routed layout, held to their limits
$(FLOW_REPORTS)/6_final_clock.tsv: $(FLOW_RESULTS)/6_final.odb flow/clock_report.tcl
	rm -f $@
	for corner in WC TC BC; do \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_final_clock_$$corner \
	    FLOW_CLOCK_CORNER=$$corner FLOW_CLOCK_ODB=6_final.odb FLOW_CLOCK_SPEF=6_final.spef FLOW_CLOCK_TABLE=$@ || exit 1; \
	done

$(FLOW_REPORTS)/6_final_clock.txt: $(FLOW_REPORTS)/6_final_clock.tsv scripts/clock_report.py
	python3 scripts/clock_report.py $< > $@.new; status=$$?; cat $@.new; test $$status = 0 && mv $@.new $@

# Everything from synthesis to GDS, each stage only where its inputs changed
layout: synth floorplan place cts route final

# Scan shift through every chain of the final netlist
FLOW_SCAN := $(FLOW_WORK)/scan/$(FLOW_VARIANT)
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_FILES = -I $(FLOW_SCAN) $(FLOW_SCAN)/cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  tests/scan/scan_shift_tb.sv

$(FLOW_SCAN)/cells.v: tests/scan/cell_models.py
	@mkdir -p $(FLOW_SCAN)
	python3 tests/scan/cell_models.py $@

$(FLOW_SCAN)/scan_chains.svh: $(FLOW_RESULTS)/scan_chains.txt tests/scan/scan_chains.py
	@mkdir -p $(FLOW_SCAN)
	python3 tests/scan/scan_chains.py header $< $@

scan-sim: $(FLOW_SCAN)/cells.v $(FLOW_SCAN)/scan_chains.svh $(SCAN_NETLIST)
	$(SCAN_SIM) $(SCAN_FILES) $(SCAN_NETLIST) $(SCAN_SIM_TOP) scan_shift_tb > $(FLOW_SCAN)/scan_sim.log 2>&1 \
	  || { grep "scan_shift\|SCAN\|rror" $(FLOW_SCAN)/scan_sim.log | tail -30; exit 1; }
	grep "scan_shift: chain\|SCAN" $(FLOW_SCAN)/scan_sim.log
	grep -q "^SCAN PASS" $(FLOW_SCAN)/scan_sim.log

# The same shift on a copy with two neighbours' scan inputs swapped in chain 3, which must fail there alone
scan-sim-break: $(FLOW_SCAN)/cells.v $(FLOW_SCAN)/scan_chains.svh $(SCAN_NETLIST)
	python3 tests/scan/scan_chains.py break $(FLOW_RESULTS)/scan_chains.txt $(SCAN_NETLIST) $(FLOW_SCAN)/broken.v --chain 3
	@if $(SCAN_SIM) $(SCAN_FILES) $(FLOW_SCAN)/broken.v $(SCAN_SIM_TOP) scan_shift_tb > $(FLOW_SCAN)/scan_break.log 2>&1; then \
	  echo "scan-sim-break: the broken netlist passed the shift"; exit 1; fi
	grep "scan_shift: chain\|SCAN" $(FLOW_SCAN)/scan_break.log
	@test "$$(grep -c 'scan_shift: chain [0-9]*, .*FAIL$$' $(FLOW_SCAN)/scan_break.log)" = 1 \
	  && grep -q 'scan_shift: chain 3, .*FAIL$$' $(FLOW_SCAN)/scan_break.log \
	  || { echo "scan-sim-break: chain 3 alone should fail"; exit 1; }
	@echo "scan-sim-break: the swapped scan inputs in chain 3 were caught"

# CI: through global placement, then the checks
# The check reads the functional constraints that sign-off reads. The layout's own copy leaves
# scan_en free for hold repair and gives it no arrival, so every scan enable pin would count
# as unconstrained there.
flow-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  FLOW_CHECK_ODB=3_3_place_gp.odb FLOW_SDC_FILE=$(CURDIR)/$(FLOW_SDC)
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_3_place_gp.def \
	  --outline $(FLOW_REPORTS)/outline.json --config flow/config.mk --pdn flow/pdn.tcl --pin-order $(FLOW_PIN_ORDER)

# Equivalence: the synthesized netlist with the RTL, the placed one with the synthesized
equiv: $(FLOW_NETLIST)
	$(EQUIV_RUN) $(FLOW_WORK)/equiv/$(FLOW_VARIANT) $(FLOW_TOP) $(FLOW_NETLIST) $(FLOW_STAGES) $(FLOW_RTL)

equiv-place: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_VERILOG=$(FLOW_RESULTS)/3_place.v $(PNR_EXE) -exit flow/write_verilog.tcl \
	  > $(FLOW_LOGS)/3_place_verilog.log 2>&1
	$(EQUIV_RUN) --netlist $(FLOW_WORK)/equiv/$(FLOW_VARIANT)_place $(FLOW_TOP) $(FLOW_NETLIST) $(FLOW_RESULTS)/3_place.v

# Equivalence of the final netlist with release 1.1's function
# Release 1.1's RTL comes from the commit that folded its change into the source, and is synthesized without the
# clock gates that synthesis adds. Both netlists get the SRAMs as gates, so each SRAM clock gate is proved as the
# enable of the words behind it.
RELEASE_REFERENCE := a4be4ee
FLOW_RELEASE := $(FLOW_WORK)/release_1_1

$(FLOW_RELEASE)/source.sha: FORCE
	@mkdir -p $(FLOW_RELEASE)
	@git rev-parse --verify --quiet $(RELEASE_REFERENCE)^{commit} > $@.new \
	  || { echo "equiv-release: commit $(RELEASE_REFERENCE) is not in this clone"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RELEASE)/1_synth.v: $(FLOW_RELEASE)/source.sha tools/synth.tcl
	rm -rf $(FLOW_RELEASE)/source $(FLOW_RELEASE)/stages
	mkdir -p $(FLOW_RELEASE)/source
	git archive $(RELEASE_REFERENCE) rtl design.json constraints | tar -x -C $(FLOW_RELEASE)/source
	cd $(FLOW_RELEASE)/source && $(SYNTH_RUN:tools/%=$(CURDIR)/tools/%) gating 0 top $(FLOW_TOP) sdc constraints/corvo_bfw_func.sdc netlist $@ \
	  reports $(FLOW_RELEASE)/reports stages $(FLOW_RELEASE)/stages \
	  rtl "$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
	  > $(FLOW_RELEASE)/synth.log 2>&1 || { tail -20 $(FLOW_RELEASE)/synth.log; exit 1; }

$(FLOW_RELEASE)/%.v: tb/models/%.v tools/sram_model.tcl
	@mkdir -p $(FLOW_RELEASE)
	$(SRAM_MODEL_RUN) top $* model $< netlist $@ > $(FLOW_RELEASE)/$*.log 2>&1 || { tail -20 $(FLOW_RELEASE)/$*.log; exit 1; }

equiv-release: $(FLOW_RESULTS)/6_final.v $(FLOW_RELEASE)/1_synth.v $(FLOW_RELEASE)/fakeram_256x128.v $(FLOW_RELEASE)/fakeram_256x64.v
	$(EQUIV_RUN) --release $(FLOW_WORK)/equiv/$(FLOW_VARIANT)_release $(FLOW_TOP) $(FLOW_RELEASE)/1_synth.v \
	  $(FLOW_RESULTS)/6_final.v $(FLOW_RELEASE)/fakeram_256x128.v $(FLOW_RELEASE)/fakeram_256x64.v

# Equivalence of each unit that keeps its registers with release 1.5
# Both sources are synthesized one unit at a time as top, without the clock gates that synthesis adds, at the lane
# count UNITS_LANES written into both copies of the package. Units listed as changed enter their parents as black
# boxes and are compared at their pins, and the SRAMs enter as the gates of their simulation models. Every run
# starts afresh, so that no earlier result can stand for this one.
# The changed units are those of the slot's user mask and update count, the second eigenvector's flag and the
# short slot's hold, which the bench checks instead.
UNITS_REFERENCE := 6300a61
UNITS_REFERENCE_NAME := release 1.5
UNITS_LANES ?= 4
EQUIV_UNITS_CHANGED ?= corvo_bfw corvo_mac_array corvo_eigen_sequencer corvo_normalizer corvo_front_end corvo_sounding_rx
FLOW_UNITS ?= $(FLOW_WORK)/equiv_units_L$(UNITS_LANES)
EQUIV_UNITS ?= $(filter-out $(EQUIV_UNITS_CHANGED),\
  $(shell python3 scripts/equiv_units.py --design $(FLOW_SOURCE)/design.json list --reference $(UNITS_REFERENCE)))
UNITS_MODELS := $(FLOW_UNITS)/models/fakeram_256x128.v $(FLOW_UNITS)/models/fakeram_256x64.v
UNITS_REFERENCE_RTL = $(addprefix $(FLOW_UNITS)/source/,\
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_UNITS)/source/design.json'))['files']))"))
UNITS_WORKING_RTL = $(addprefix $(FLOW_UNITS)/working/,\
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_UNITS)/working/design.json'))['files']))"))
UNITS_LANES_LINE := ^\( *localparam int LANES = \)[0-9]*;

# Two jobs of one thread each stay within four threads, counting the second thread that each check keeps busy.
EQUIV_UNITS_JOBS ?= 2

$(FLOW_UNITS)/models/%.v: tb/models/%.v tools/sram_model.tcl
	@mkdir -p $(@D)
	$(UNIT_SRAM_MODEL_RUN) top $* model $< netlist $@.new > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

.PRECIOUS: $(FLOW_UNITS)/%/clocks.txt $(FLOW_UNITS)/%/reference.v $(FLOW_UNITS)/%/working.v

$(FLOW_UNITS)/%/clocks.txt:
	@mkdir -p $(@D)
	@python3 scripts/equiv_units.py --design $(FLOW_SOURCE)/design.json clocks $* --sdc $(@D)/clocks.sdc > $@

# Each step keeps its own time, since the jobs of other units run between them
$(FLOW_UNITS)/%/reference.v: $(FLOW_UNITS)/%/clocks.txt
	@start=$$(date +%s); \
	$(UNIT_SYNTH_RUN) gating 0 top $* boxes "$(filter-out $*,$(EQUIV_UNITS_CHANGED))" sdc $(@D)/clocks.sdc \
	  netlist $@ reports $(@D)/reference_reports stages $(@D)/reference_stages rtl "$(UNITS_REFERENCE_RTL)" \
	  > $(@D)/reference.log 2>&1 || { echo "equiv-units: $* synthesis of $(UNITS_REFERENCE_NAME) failed, see $(@D)/reference.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/reference.seconds

$(FLOW_UNITS)/%/working.v: $(FLOW_UNITS)/%/clocks.txt
	@start=$$(date +%s); \
	$(UNIT_SYNTH_RUN) gating 0 top $* boxes "$(filter-out $*,$(EQUIV_UNITS_CHANGED))" sdc $(@D)/clocks.sdc \
	  netlist $@ reports $(@D)/working_reports stages $(@D)/working_stages rtl "$(UNITS_WORKING_RTL)" \
	  > $(@D)/working.log 2>&1 || { echo "equiv-units: $* synthesis of the working tree failed, see $(@D)/working.log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/working.seconds

# Name the checker's answer, with the time of both syntheses and the check
$(FLOW_UNITS)/%/result: $(FLOW_UNITS)/%/reference.v $(FLOW_UNITS)/%/working.v $(UNITS_MODELS)
	@start=$$(date +%s); status=0; \
	$(UNIT_EQUIV_RUN) $(@D)/check $* $(@D)/reference.v $(@D)/working.v "$$(cat $(@D)/clocks.txt)" $(UNITS_MODELS) \
	  > $(@D)/check.log 2>&1 || status=$$?; \
	case $$status in 0) answer=EQUIVALENT ;; 1) answer="NOT EQUIVALENT" ;; *) answer="NO ANSWER (exit $$status)" ;; esac; \
	seconds=$$(( $$(date +%s) - start + $$(cat $(@D)/reference.seconds) + $$(cat $(@D)/working.seconds) )); \
	echo "equiv-units: $* $$answer, $$seconds s" | tee $@

# Every listed unit must be proved equal: a failed synthesis, a crash or no answer fails the target
# Both copies get the same lane count, and a package without its LANES line stops the run.
equiv-units: $(UNITS_MODELS)
	@test -n "$(strip $(EQUIV_UNITS))" || { echo "equiv-units: no unit to check"; exit 1; }
	@git rev-parse --verify --quiet $(UNITS_REFERENCE)^{commit} > /dev/null \
	  || { echo "equiv-units: commit $(UNITS_REFERENCE) is not in this clone"; exit 1; }
	rm -rf $(FLOW_UNITS)/source $(FLOW_UNITS)/working $(addprefix $(FLOW_UNITS)/,$(EQUIV_UNITS))
	mkdir -p $(FLOW_UNITS)/source $(FLOW_UNITS)/working
	git archive $(UNITS_REFERENCE) rtl design.json | tar -x -C $(FLOW_UNITS)/source
	cp -rp $(FLOW_SOURCE)/rtl $(FLOW_SOURCE)/design.json $(FLOW_UNITS)/working/
	@for copy in source working; do \
	  package=$(FLOW_UNITS)/$$copy/rtl/corvo_pkg.sv; \
	  grep -q '$(UNITS_LANES_LINE)' $$package || { echo "equiv-units: no LANES line in $$package"; exit 1; }; \
	  sed -i 's/$(UNITS_LANES_LINE)/\1$(UNITS_LANES);/' $$package; \
	  grep -q '^ *localparam int LANES = $(UNITS_LANES);' $$package || { echo "equiv-units: LANES not set in $$package"; exit 1; }; \
	done
	@echo "equiv-units: units checked against $(UNITS_REFERENCE_NAME) (commit $(UNITS_REFERENCE)) at $(UNITS_LANES) lanes: $(words $(EQUIV_UNITS)), $(EQUIV_UNITS_JOBS) at a time"
	@echo "equiv-units: under change and left to simulation: $(if $(strip $(EQUIV_UNITS_CHANGED)),$(EQUIV_UNITS_CHANGED),none)"
	-@$(MAKE) --no-print-directory -k -j$(EQUIV_UNITS_JOBS) EQUIV_UNITS="$(EQUIV_UNITS)" UNITS_LANES=$(UNITS_LANES) \
	  FLOW_UNITS=$(FLOW_UNITS) EQUIV_UNITS_CHANGED="$(EQUIV_UNITS_CHANGED)" $(foreach unit,$(EQUIV_UNITS),$(FLOW_UNITS)/$(unit)/result)
	@proved=0; failed=""; for unit in $(EQUIV_UNITS); do \
	  result=$(FLOW_UNITS)/$$unit/result; \
	  if [ ! -f $$result ]; then echo "equiv-units: $$unit NO ANSWER, no result in $(FLOW_UNITS)/$$unit"; \
	    failed="$$failed $$unit"; \
	  elif grep -q " $$unit EQUIVALENT, " $$result; then proved=$$((proved + 1)); \
	  else failed="$$failed $$unit"; fi; \
	done; \
	echo "equiv-units: $$proved of $(words $(EQUIV_UNITS)) units equivalent to $(UNITS_REFERENCE_NAME) at $(UNITS_LANES) lanes"; \
	test -z "$$failed" || { echo "equiv-units: FAIL,$$failed"; exit 1; }

# The three-lane build of the working tree against release 1.5 built at three lanes
equiv-units-three:
	$(MAKE) --no-print-directory equiv-units UNITS_LANES=3

# Picture of the placed layout
layout-image: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/3_place.def FLOW_IMAGE=$(FLOW_REPORTS)/3_place.png \
	  openroad -exit -no_splash flow/image.tcl > $(FLOW_LOGS)/3_place_image.log 2>&1

# Picture of the placed cells by unit
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)

placement-image: $(FLOW_RESULTS)/3_place.def flow/placement_image.py
	python3 flow/placement_image.py --def $< $(addprefix --lef ,$(FLOW_LEFS)) --image $(FLOW_REPORTS)/3_place_units.png

# Picture of the routed layout
layout-image-routed: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def FLOW_IMAGE=$(FLOW_REPORTS)/6_final.png \
	  openroad -exit -no_splash flow/route_image.tcl > $(FLOW_LOGS)/6_final_image.log 2>&1

# Freeze the RTL of the working tree, or of FLOW_COMMIT, for a run that others' edits cannot move
flow-snapshot:
	rm -rf $(FLOW_WORK)/source
	mkdir -p $(FLOW_WORK)/source
	$(if $(FLOW_COMMIT),git archive $(FLOW_COMMIT) design.json rtl | tar -x -C $(FLOW_WORK)/source,\
	  cp --parents design.json $(FLOW_RTL) $(FLOW_WORK)/source)
	cd $(FLOW_WORK)/source && sha256sum design.json rtl/* > manifest.sha
	@echo "flow: sources frozen in $(FLOW_WORK)/source from $(or $(FLOW_COMMIT),the working tree at) $$(git rev-parse --short $(or $(FLOW_COMMIT),HEAD)), RTL $$(sha256sum $(FLOW_WORK)/source/manifest.sha | cut -c1-8)"

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/corvo_bfw/$(FLOW_VARIANT) \
	  $(FLOW_STAMPS) $(FLOW_STAGES) $(FLOW_WORK)/outline_$(FLOW_VARIANT).mk

FORCE:

.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)

# Setup endpoints by unit and register group, at the placement or the routed database
# SPEED_STAGE is place or route; SPEED_MODE a mode's SDC; endpoints below SPEED_SLACK_MAX ps are listed.
SPEED_STAGE ?= route
SPEED_MODE ?= func
SPEED_SLACK_MAX ?= 0
SPEED_TABLE := $(FLOW_REPORTS)/speed_$(SPEED_STAGE)_$(SPEED_MODE).tsv
speed_route_args := SPEED_ODB=6_final.odb SPEED_SPEF=6_final.spef SPEED_TREE_BUILT=1
speed_place_args := SPEED_ODB=3_place.odb

speed-paths:
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/speed_paths.tcl RUN_LOG_NAME_STEM=speed_$(SPEED_STAGE)_$(SPEED_MODE) \
	  $(speed_$(SPEED_STAGE)_args) SPEED_TABLE=$(SPEED_TABLE) SPEED_SDC=$(CURDIR)/constraints/corvo_bfw_$(SPEED_MODE).sdc \
	  SPEED_CORNER=WC SPEED_SLACK_MAX=$(SPEED_SLACK_MAX) > /dev/null
	python3 scripts/speed_paths.py $(if $(filter place,$(SPEED_STAGE)),--ideal) \
	  "$(FLOW_VARIANT) $(SPEED_STAGE) $(SPEED_MODE) SS=$(SPEED_TABLE)" | tee $(FLOW_REPORTS)/speed_$(SPEED_STAGE)_$(SPEED_MODE).txt
