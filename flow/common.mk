# Layout settings shared by every level, included from flow/<level>/config.mk

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(LAYOUT_SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE = $(LAYOUT_SYNTH_DIR)/$(DESIGN_NAME).sdc

# Corners
# Setup is judged at SS and hold at SS and FF. The SRAM views are typical
# only and go into both corners, derated by the SDC.
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_check.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/stage_def.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 3
export SKIP_REPAIR_TIE_FANOUT = 0

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_check.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Routing layers
export MIN_ROUTING_LAYER = M2
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree, routing and finish
include $(FLOW_DIR)/route.mk
