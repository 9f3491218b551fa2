# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# DETAILED ROUTE AND FILL
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
