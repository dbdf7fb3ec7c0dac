# Clock tree, routing and finish settings shared by every level

# Clock tree
# Timing repair runs in the post-tree hook, after the SRAM clocks are hung
# on the tree and the port delays are set from the registers' arrivals.
# The flow's own SDC path is gone by then, so the hook gets it as LAYOUT_SDC.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25

# Repair margins
# 50 ps of setup on every path, so the layout also holds at 910 MHz, and
# 15 ps of hold. Flat timing reads hold inside a partition 4 to 6 ps worse
# than the partition alone, and detailed routing took up to 10 ps of hold
# from what global route had left.
export SETUP_SLACK_MARGIN = 50
export LAYOUT_HOLD_MARGIN = 15
export HOLD_SLACK_MARGIN = $(LAYOUT_HOLD_MARGIN)

# Global route
# The flow drops HOLD_SLACK_MARGIN before global route, and the routed
# wires then took the margin back, so the hook sets it again.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed route
# Hold is repaired once more on the extracted wires, to 10 ps, since the
# estimates of global route left port paths up to 13 ps short of that.
# The kit has no antenna rules.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_post.tcl
export LAYOUT_ROUTED_HOLD_MARGIN = 10
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30
export POST_FILLCELL_TCL = $(FLOW_DIR)/route_post.tcl

# Finish
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
