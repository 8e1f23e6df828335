# global route
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_global_route.tcl
