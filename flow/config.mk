# Corvo-BFW layout settings

export DESIGN_NAME = corvo_bfw
export DESIGN_NICKNAME = corvo_bfw
export PLATFORM = asap7
export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_synth.v
export SDC_FILE = $(FLOW_ROOT)/constraints/corvo_bfw_layout.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Libraries: LVT first, slow and fast corners, SRAM views in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
-include $(WORK_HOME)/outline_$(FLOW_VARIANT).mk
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
# Rows stop 2.808 um beside each SRAM, so no row is left in the 5.5 um channels between bank columns.
export MACRO_ROWS_HALO_X = 2.808
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/pins.tcl
# Release 1.1's pins, which release 1.2 keeps
export FLOW_PIN_DEF = $(FLOW_ROOT)/signoff/release_1_1_start.def
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export REMOVE_ABC_BUFFERS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, scan chains, then setup repair
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place_ports.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/place_repair.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree
# The hooks take the SRAM clock pins off the net for the tree, hang them on it afterwards,
# read the SDC again for budgets from the tree and repair, in place of the stock repair.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_before.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
FLOW_CTS_MAX_SKEW ?= 20
# Release 1.4 builds the tree of BUFx12 again: in its smaller die that tree had 31 ps of skew at SS against
# 24 ps for BUFx16f, and drew 4.48 mW of clock power against 5.20 on the workload (runs f3 and f2).
# Release 1.3 needed BUFx16f, since in its die a BUFx12 tree reached 41 ps at 833 ps (runs i6 and i8).
FLOW_CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(FLOW_CTS_BUFFERS)} -max_skew $(FLOW_CTS_MAX_SKEW)
export HOLD_SLACK_MARGIN = 5
# Setup repair leaves 20 ps for what routing adds: at 833 ps the router's detours and the hold buffers
# took up to 38 ps from paths that the repair after global route had left at zero (run i3).
FLOW_SETUP_MARGIN ?= 20
export FLOW_SETUP_MARGIN
export SETUP_SLACK_MARGIN = $(FLOW_SETUP_MARGIN)

# Routing and the final report
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_before.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_before.tcl
