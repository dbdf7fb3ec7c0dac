# Ingress partition (u_ingress)

export DESIGN_NAME = sge_ingress
export DESIGN_NICKNAME = sge_ingress
LAYOUT_MACROS = fakeram_256x128
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common.mk

# Outline
# A full-height column west of the lane stack: four lanes of 54 um and three
# channels of 6.48 um. The width comes from the cell area, as derived in
# doc/floorplan.rst.
export DIE_AREA = 0 0 54.864 235.44
export CORE_AREA = 0 0 54.864 235.44

# Power grid, signals and pins up to M6
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 4

include $(LEVEL_DIR)/place.mk
