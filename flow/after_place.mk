# CLOCK TREE AND REPAIR
# The trees are built in a session of their own with the slow corner alone
# (clock_tree.tcl, after pre_cts.tcl), and the flow's clock tree stage keeps
# them and repairs. The cluster size of 8 is given as a flag, since Liberty's
# fanout limit of 8 binds the tree too. The tool's own options come in
# CTS_TOOL_ARGS, and those that keep a standing tree in CTS_KEEP_ARGS.
export CLOCK_TREE_ARGS = -sink_clustering_size 8 $(CTS_TOOL_ARGS)
export CTS_ARGS = $(CTS_KEEP_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired after the tree to 0.6 ns on placement estimates, which
# read about 0.15 ns below the extracted slack here, so that the multiplier
# and filter paths of the equalizers end near the 0.8 ns that the SRAM read
# paths leave.
export SETUP_SLACK_MARGIN = 0.6
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/singida_dc_shift.sdc
export CAPTURE_SDC_FILE = $(PROJECT_DIR)/constraints/singida_dc_capture.sdc
export TNS_END_PERCENT = 100

# ROUTING
# Kept apart, so that a change to them reruns no clock tree.
include $(FLOW_DIR)/route.mk
