# Lane partition (u_lane0 to u_lane3)

export DESIGN_NAME = sge_lane
export DESIGN_NICKNAME = sge_lane
LAYOUT_MACROS = fakeram_256x64 fakeram7_128x64
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common.mk

# Outline
# One strip of the lane stack, derived in doc/floorplan.rst. The height is
# 200 rows, so the macros stand flush with the north edge with their M4 pins
# on track.
export DIE_AREA = 0 0 257.04 54.0
export CORE_AREA = 0 0 257.04 54.0

# Power grid, signals and pins up to M6
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 4

include $(LEVEL_DIR)/place.mk
