# Top level of derivative tall: the partitions as blocks, the egress and the
# credit pipeline in the portrait outline

export DESIGN_NAME = sge
export DESIGN_NICKNAME = sge_tall
LAYOUT_MACROS =
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common.mk

# Partition views
# Written from each tall partition's routed layout by make views.
PARTITIONS = sge_ingress sge_lane
export ADDITIONAL_LEFS += $(foreach part,$(PARTITIONS),$(LAYOUT_VIEWS)/$(part)_tall/layout/views/$(part).lef)
export ADDITIONAL_LIBS += $(foreach part,$(PARTITIONS),$(LAYOUT_VIEWS)/$(part)_tall/layout/views/$(part)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(foreach part,$(PARTITIONS),$(LAYOUT_VIEWS)/$(part)_tall/layout/views/$(part)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(foreach part,$(PARTITIONS),$(LAYOUT_VIEWS)/$(part)_tall/layout/views/$(part)_fast.lib)
export ADDITIONAL_GDS = $(foreach part,$(PARTITIONS),$(LAYOUT_VIEWS)/$(part)_tall/layout/results/asap7/$(part)_tall/base/6_final.gds)

# Outline
# Ingress column, channel, lane stack, channel and egress column between
# margins of 2.16 um, a 1:1.5 rectangle long from south to north, as derived
# in doc/floorplan.rst (Derivative tall).
export DIE_AREA = 0 0 239.76 358.56
export CORE_AREA = 2.16 2.16 237.6 356.4
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# Rows come within 1.08 um of the partitions, so each 6.48 um channel keeps
# 16 rows for the reset stages, the credit pipeline and repeaters.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid up to M9, signals up to M7
# The M7 pairs keep the released rule, a pair astride the lanes' centre
# line, here x = 133.272 um. The offset is the first strap's centre from the
# core edge, (133.272 - 0.544 - 2.16) mod 5.4 = 0.968.
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report, so they get the extraction rules' values first.
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export PDN_M7_OFFSET = 0.968
export POST_PDN_TCL = $(FLOW_DIR)/pdn_top_post.tcl
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/sge/final_pre.tcl

# Scan
export SCAN_CHAINS = 2

include $(LEVEL_DIR)/place.mk
