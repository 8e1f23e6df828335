# PLACED_AREA_UM2 is the placed area of standard cells, taps and macros. The core is
# sized from it for 46% utilization and the die made 1.4 times as wide as tall. The core
# edges lie on multiples of 2.16 um, where rows and M4 tracks meet, so that macros flush
# with them have their pins on track.
export PLACED_AREA_UM2 ?= 10750
export CORE_UTIL_TARGET = 0.46
export DIE_ASPECT = 1.4
CORE_MARGIN_UM = 2.16
CORE_HEIGHT := $(shell awk -v a=$(PLACED_AREA_UM2) -v u=$(CORE_UTIL_TARGET) -v r=$(DIE_ASPECT) \
  'BEGIN { printf "%.3f", int(sqrt(a / u / r) / 2.16 + 0.5) * 2.16 }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(CORE_HEIGHT) + 2 * $(CORE_MARGIN_UM) }')
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.3f", int($(DIE_HEIGHT) * $(DIE_ASPECT) / 0.216 + 0.5) * 0.216 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(DIE_WIDTH) - $(CORE_MARGIN_UM), $(DIE_HEIGHT) - $(CORE_MARGIN_UM) }')

# Tie cells go 3 um from their loads, outside the macro keep-out.
export TIE_SEPARATION = 3

export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# The channel between the two macro pairs of an edge holds the lanes of two banks and
# the 420 memory pins that face it.
export MACRO_CHANNEL_UM = 40
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
