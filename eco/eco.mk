# Corvo-BFW release 1.1 engineering change

ECO_WORK := $(CURDIR)/build/eco
ECO_SOURCE := $(ECO_WORK)/source
ECO_STAGING := $(ECO_WORK)/staging
ECO_PATCH := eco/broadcast.patch
ECO_TREE := Makefile design.json constraints flow model rtl scripts tb tests tools

.PHONY: eco-source eco-sim eco-unit eco-synth

# Copy the tree and apply the change
# Files whose text is unchanged keep their dates, so that make in the copy redoes only what changed.
eco-source:
	@rm -rf $(ECO_STAGING)
	@mkdir -p $(ECO_STAGING) $(ECO_SOURCE)/build
	@cp -a $(ECO_TREE) $(ECO_STAGING)/
	@patch -s -p1 -d $(ECO_STAGING) < $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@rsync -rlp --checksum --delete --exclude /build $(ECO_STAGING)/ $(ECO_SOURCE)/
	@rm -rf $(ECO_STAGING)
	@echo "eco: $(ECO_PATCH) applied in $(ECO_SOURCE)"

# Bench and unit benches of the changed design
eco-sim: eco-source
	$(MAKE) -C $(ECO_SOURCE) sim

eco-unit: eco-source
	$(MAKE) -C $(ECO_SOURCE) unit

# Synthesis of the changed design, with the base's script and constraints
ECO_NETLIST := $(ECO_SOURCE)/build/flow/results/asap7/corvo_bfw/base/1_synth.v

eco-synth: eco-source
	$(MAKE) -C $(ECO_SOURCE) synth

# Layout of the change on the base's routed database
ECO_VARIANT := eco
ECO_BASE := $(FLOW_WORK)/results/asap7/corvo_bfw/base
ECO_RESULTS := $(FLOW_WORK)/results/asap7/corvo_bfw/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/corvo_bfw/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/asap7/corvo_bfw/$(ECO_VARIANT)
ECO_STAMPS := $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_PLAN := $(ECO_WORK)/plan
ECO_SCOPE := u_ring.*
ECO_SPARES := INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(ECO_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(ECO_LIB_DIR)/fakeram_256x128.lib $(ECO_LIB_DIR)/fakeram_256x64.lib

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Make in this tree for the ECO's results
# The ECO's final database comes from the rule below, which takes the place of the base flow's final
# stage for this variant, so make warns that it ignores the older recipe. That rule's stamp keeps its
# prerequisites, which would run the whole base flow in this variant, so it is taken as old.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) -o $(ECO_STAMPS)/final.sha

# Stamps hold the hashes of a stage's inputs, as the base flow's do
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "eco: $(1) inputs unchanged"; \
	 else mv $@.new $@; echo "eco: $(1) inputs changed"; fi
endef

.PHONY: eco-plan eco-layout eco-views eco-check-views eco-checks eco-signoff eco-all eco-slack eco-image

# Plan: the registers whose next state changed, and their new logic down to nets the base has
$(ECO_STAMPS)/plan.sha: eco-synth FORCE
	$(call eco_stamp,plan,$(ECO_BASE)/6_final.v $(ECO_BASE)/6_final.def $(ECO_NETLIST) scripts/eco_plan.py \
	  tools/eco_map.tcl)

$(ECO_PLAN)/edits.tcl: $(ECO_STAMPS)/plan.sha
	@mkdir -p $(ECO_PLAN)
	python3 scripts/eco_plan.py plan --base $(ECO_BASE)/6_final.v --base-def $(ECO_BASE)/6_final.def --new $(ECO_NETLIST) \
	  --liberty $(ECO_LIBERTY) --scope '$(ECO_SCOPE)' --module $(ECO_PLAN)/patch.sv --plan $(ECO_PLAN)/plan.json
	$(ECO_MAP_RUN) source $(ECO_PLAN)/patch.sv netlist $(ECO_PLAN)/mapped.v cells "$(ECO_SPARES)" > $(ECO_PLAN)/map.log 2>&1 \
	  || { tail -20 $(ECO_PLAN)/map.log; exit 1; }
	python3 scripts/eco_plan.py connect --base $(ECO_BASE)/6_final.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --plan $(ECO_PLAN)/plan.json --mapped $(ECO_PLAN)/mapped.v --allow $(ECO_SPARES) --edits $@

eco-plan: $(ECO_PLAN)/edits.tcl

# Spare cells wired and the touched nets routed again, then the final report and GDS
$(ECO_STAMPS)/layout.sha: $(ECO_PLAN)/edits.tcl FORCE
	$(call eco_stamp,layout,$(ECO_BASE)/6_final.odb $(ECO_PLAN)/edits.tcl flow/eco.tcl flow/grt_before.tcl \
	  flow/final_before.tcl)

$(ECO_RESULTS)/6_final.odb: $(ECO_STAMPS)/layout.sha
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(FLOW_WORK)/outline_base.mk $(FLOW_WORK)/outline_$(ECO_VARIANT).mk
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $(FLOW_WORK)/reports/asap7/corvo_bfw/base/outline.json $(ECO_REPORTS)/outline.json
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco FLOW_ECO_BASE=$(ECO_BASE)/6_final.odb \
	  FLOW_ECO_EDITS=$(ECO_PLAN)/edits.tcl FLOW_ECO_REPORT=$(ECO_REPORTS)/eco.txt > /dev/null \
	  || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	@grep "^eco.tcl:" $(ECO_LOGS)/6_0_eco.log
	$(ECO_ORFS) do-6_report do-gds

eco-layout: $(ECO_RESULTS)/6_final.odb
	$(ECO_MAKE) $(foreach mode,func shift,$(foreach corner,WC BC,$(ECO_REPORTS)/6_final_timing_$(mode)_$(corner).txt))
	$(ECO_MAKE) $(ECO_REPORTS)/6_final_clock.txt $(ECO_REPORTS)/6_final_check.txt

# Hand-off views of the ECO database, and their check against it
ECO_VIEWS := $(CURDIR)/build/views/$(ECO_VARIANT)

eco-views: eco-layout
	$(ECO_MAKE) views VIEWS=$(ECO_VIEWS)

eco-check-views:
	$(ECO_MAKE) check-views VIEWS=$(ECO_VIEWS)

# Own checks of the changed design: scan shift on the ECO netlist, and the RTL checks of the copy
eco-checks: eco-layout
	$(ECO_MAKE) scan-sim scan-sim-break
	$(MAKE) -C $(ECO_SOURCE) xcheck gate-reset resets

# Design description of the changed copy, with its paths from this tree's root
ECO_DESIGN := $(ECO_WORK)/design.json

$(ECO_DESIGN): eco-source FORCE
	@python3 -c "import json, sys; prefix = sys.argv[1]; design = json.load(open(prefix + '/design.json')); \
	  design['files'] = [prefix + '/' + f for f in design['files']]; \
	  design['bench']['files'] = [prefix + '/' + f for f in design['bench']['files']]; \
	  design['model'] = prefix + '/' + design['model']; \
	  text = json.dumps(design, indent=2) + '\\n'; \
	  old = open(sys.argv[2]).read() if __import__('os').path.exists(sys.argv[2]) else ''; \
	  text != old and open(sys.argv[2], 'w').write(text)" build/eco/source $@

# Sign-off of the ECO
ECO_CONFIG := signoff/corvo_bfw_eco.toml
ECO_SIGNOFF_FLAGS ?=

eco-signoff: $(ECO_DESIGN)
	$(SIGNOFF) run $(ECO_CONFIG) $(ECO_SIGNOFF_FLAGS)

# The ECO from the base's signed-off database to its sign-off
eco-all: $(ECO_DESIGN)
	$(MAKE) eco-layout
	$(MAKE) eco-views
	$(MAKE) eco-checks eco-check-views eco-slack
	$(MAKE) eco-signoff

# Setup and hold at the changed registers, before and after the ECO, at SS and FF
ECO_SLACK := $(ECO_REPORTS)/eco_slack.txt

eco-slack: $(ECO_PLAN)/edits.tcl
	@rm -f $(ECO_SLACK)
	@for label in base eco; do for corner in WC BC; do \
	  results=$(FLOW_WORK)/results/asap7/corvo_bfw/$$label; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_slack.tcl RUN_LOG_NAME_STEM=eco_slack_$${label}_$$corner \
	    FLOW_SLACK_ODB=$$results/6_final.odb FLOW_SLACK_SPEF=$$results/6_final.spef FLOW_SLACK_CORNER=$$corner \
	    FLOW_SLACK_SDC=$(CURDIR)/$(FLOW_SDC) FLOW_SLACK_LABEL=$$label FLOW_ECO_EDITS=$(ECO_PLAN)/edits.tcl \
	    FLOW_SLACK_TABLE=$(ECO_SLACK) > /dev/null || { tail -20 $(ECO_LOGS)/eco_slack_$${label}_$$corner.log; exit 1; }; \
	done; done
	@cat $(ECO_SLACK)

# Picture of the ECO: the nets routed again over the top half of the die
# OpenROAD's select works in its GUI alone, which runs here without a display.
eco-image: $(ECO_RESULTS)/6_final.def flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_RESULTS)/6_final.def FLOW_ECO_REPORT=$(ECO_REPORTS)/eco.txt \
	  FLOW_IMAGE=$(ECO_REPORTS)/eco.png openroad -gui -no_splash flow/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1
	@grep "^eco_image.tcl:" $(ECO_LOGS)/eco_image.log
