# placement
export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# repair margins
# Placement parasitics read short of the routed slew on nets with many loads, and run 5
# came out 3.9 ps over the 320 ps limit at FF on one. repair_design, at placement and
# after global routing, aims 20% inside the slew and load limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
