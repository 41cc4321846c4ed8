# Corvo-BFW hand-off views

VIEWS := $(CURDIR)/build/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_CORNERS := ss tt ff
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/corvo_bfw_$(corner).lib)
VIEWS_SDC := $(VIEWS)/corvo_bfw_func.sdc $(VIEWS)/corvo_bfw_shift.sdc
VIEWS_DB := $(FLOW_RESULTS)/6_final.odb

# Library corner of each model corner
VIEWS_LIB_CORNER_ss := WC
VIEWS_LIB_CORNER_tt := TC
VIEWS_LIB_CORNER_ff := BC

.PHONY: views check-views

views: $(VIEWS)/corvo_bfw.gds $(VIEWS)/corvo_bfw.lef $(VIEWS_LIBS) $(VIEWS)/corvo_bfw.v $(VIEWS)/corvo_bfw_physical.v \
  $(VIEWS)/corvo_bfw.spef $(VIEWS_SDC)

# Merged GDS from the final stage
$(VIEWS)/corvo_bfw.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Abstract
$(VIEWS)/corvo_bfw.lef: $(VIEWS_DB) flow/views_lef.tcl
	@mkdir -p $(VIEWS) $(FLOW_LOGS)
	FLOW_VIEWS_ODB=$(VIEWS_DB) FLOW_VIEWS_LEF=$@ $(PNR_EXE) -exit -threads $(PNR_THREADS) flow/views_lef.tcl \
	  > $(FLOW_LOGS)/views_lef.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_lef.log; exit 1; }

# Netlists, functional and with every physical cell
$(VIEWS)/corvo_bfw.v $(VIEWS)/corvo_bfw_physical.v &: $(VIEWS_DB) flow/views_netlist.tcl
	@mkdir -p $(VIEWS) $(FLOW_LOGS)
	FLOW_VIEWS_ODB=$(VIEWS_DB) FLOW_VIEWS_NETLIST=$(VIEWS)/corvo_bfw.v FLOW_VIEWS_PHYSICAL=$(VIEWS)/corvo_bfw_physical.v \
	  $(PNR_EXE) -exit -threads $(PNR_THREADS) flow/views_netlist.tcl > $(FLOW_LOGS)/views_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/views_netlist.log; exit 1; }

# Parasitics from the final stage's extraction, the one that the timing and the models read
# The platform's extraction rules hold one corner (DensityRate 1), so one SPEF serves SS, TT and FF.
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(VIEWS)/corvo_bfw.spef: $(VIEWS_DB)
	@mkdir -p $(VIEWS)
	@grep -q '^DensityRate 1 ' $(VIEWS_RCX_RULES) \
	  || { echo "views: $(VIEWS_RCX_RULES) holds other than one corner"; exit 1; }
	cp $(FLOW_RESULTS)/6_final.spef $@

# Constraints of each mode as the timer read them
$(VIEWS_SDC): $(VIEWS)/corvo_bfw_%.sdc: constraints/corvo_bfw_%.sdc $(VIEWS_DB) flow/views_sdc.tcl
	@mkdir -p $(VIEWS)
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  FLOW_VIEWS_MODE_SDC=$(CURDIR)/$< FLOW_VIEWS_SDC=$@ > /dev/null

# The func constraints without driving cells, which the models would count into every arc from the clock pins
$(VIEWS_WORK)/corvo_bfw_func_model.sdc: constraints/corvo_bfw_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v set_driving_cell $< > $@

# Timing model of each corner, one session each
$(VIEWS_LIBS): $(VIEWS)/corvo_bfw_%.lib: $(VIEWS_WORK)/corvo_bfw_func_model.sdc $(VIEWS_DB) flow/views_model.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* \
	  FLOW_VIEWS_CORNER=$(VIEWS_LIB_CORNER_$*) FLOW_VIEWS_SDC=$< FLOW_VIEWS_LIBRARY=corvo_bfw_$* FLOW_VIEWS_LIB=$@ > /dev/null

# Model check: the port timing of each model in a wrapper against the flat layout's
# It reads the views as they stand and makes none, so that a damaged copy is checked as it is.
VIEWS_CHECK_LIBS ?= $(VIEWS)
VIEWS_CHECK := $(VIEWS_WORK)/check

# One timing session of the flat layout or the model, at one corner
views_check_run = echo "check-views: $(1) timing at $(2)" && \
  $(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views_check.tcl RUN_LOG_NAME_STEM=views_check_$(1)_$(2) \
    FLOW_VIEWS_SIDE=$(1) FLOW_VIEWS_CORNER=$(VIEWS_LIB_CORNER_$(2)) FLOW_VIEWS_SDC=$(CURDIR)/$(FLOW_SDC) \
    FLOW_VIEWS_LEF=$(VIEWS)/corvo_bfw.lef FLOW_VIEWS_LIB=$(VIEWS_CHECK_LIBS)/corvo_bfw_$(2).lib \
    FLOW_VIEWS_WRAPPER=$(VIEWS_CHECK)/wrapper.v FLOW_VIEWS_TABLE=$(VIEWS_CHECK)/$(1)_$(2).tsv > /dev/null \
  || { tail -20 $(FLOW_LOGS)/views_check_$(1)_$(2).log; exit 1; }

check-views:
	@mkdir -p $(VIEWS_CHECK)
	rm -f $(VIEWS_CHECK)/*.tsv
	python3 scripts/check_views.py wrapper $(VIEWS)/corvo_bfw.lef $(VIEWS_CHECK)/wrapper.v
	@$(foreach corner,$(VIEWS_CORNERS),$(foreach side,flat model,$(call views_check_run,$(side),$(corner)) && )) true
	python3 scripts/check_views.py compare \
	  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_CHECK)/flat_$(corner).tsv $(VIEWS_CHECK)/model_$(corner).tsv)
