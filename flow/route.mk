# GLOBAL ROUTE
# The repairs on the global routes run in the post hook, which puts hold
# delay in front of the pins that miss hold, as after the clock tree.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE AND FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
