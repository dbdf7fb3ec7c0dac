# Ingress partition of derivative tall (u_ingress)

export DESIGN_NAME = sge_ingress
export DESIGN_NICKNAME = sge_ingress_tall
LAYOUT_MACROS = fakeram_256x128
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common.mk

# Outline
# A full-height column west of the portrait lane stack: 85 sites of 0.432 um
# by 1,312 rows, as derived in doc/floorplan.rst (Derivative tall). The
# released macro script centres the staging macros on the height; the pins
# follow the portrait stack.
export DIE_AREA = 0 0 36.72 354.24
export CORE_AREA = 0 0 36.72 354.24
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl

# Power grid, signals and pins up to M6
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 4

include $(LEVEL_DIR)/place.mk
