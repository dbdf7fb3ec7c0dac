# Lane partition of derivative tall (u_lane0 to u_lane3)

export DESIGN_NAME = sge_lane
export DESIGN_NICKNAME = sge_lane_tall
LAYOUT_MACROS = fakeram_256x64 fakeram7_128x64
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common.mk

# Outline
# One strip of the portrait stack, derived in doc/floorplan.rst (Derivative
# tall): 391 sites of 0.432 um by 304 rows, sized for the lane with its
# spares at 54%. The released lane's pin and macro scripts derive from the
# outline: the macro row stands flush with the north edge, and about 38 um
# of rows stay under it.
export DIE_AREA = 0 0 168.912 82.08
export CORE_AREA = 0 0 168.912 82.08

# Power grid, signals and pins up to M6
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Scan
# The scan stage adds a retiming flop at both ends of every chain, beside
# the lane's scan pins (doc/floorplan.rst, Derivative tall).
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_retime.tcl

include $(LEVEL_DIR)/place.mk
