# PLACED_AREA_UM2 is the area of standard cells, taps and macros that the core is sized
# for, at 46% utilization, with the die 1.4 times as wide as tall. The trial figure is the
# first eight-lane placement (9,554 um2, runs/06_eight_lanes.rst) grown by 5.3%, which is
# what the tree and hold repair added between placement and the final database in the
# last 16-lane pass. The core edges lie on multiples of 2.16 um, where rows and M4 tracks
# meet, so that macros flush with them have their pins on track. Of the two heights on
# that grid next to the exact one, the one nearer 46% is taken.
export PLACED_AREA_UM2 ?= 10061
export CORE_UTIL_TARGET = 0.46
export DIE_ASPECT = 1.4
CORE_MARGIN_UM = 2.16
CORE_HEIGHT := $(shell awk -v a=$(PLACED_AREA_UM2) -v u=$(CORE_UTIL_TARGET) -v r=$(DIE_ASPECT) -v m=$(CORE_MARGIN_UM) ' \
  function utilization(h,  w) { w = int((h + 2 * m) * r / 0.216 + 0.5) * 0.216 - 2 * m; return a / (w * h) } \
  BEGIN { n = int(sqrt(a / u / r) / 2.16); low = n * 2.16; high = (n + 1) * 2.16; \
    d_low = utilization(low) - u; d_high = u - utilization(high); \
    printf "%.3f", (d_low < 0 ? -d_low : d_low) <= (d_high < 0 ? -d_high : d_high) ? low : high }')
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
# The channel between the two macro pairs of an edge holds one lane beside each inner
# macro and the 420 memory pins that face it, and stays above the 14 um that rows need for
# a tap. It was sized from an estimate of 1,200 cells (8 um of width at 60% density beside
# the 33.6 um pin edge) a lane; the first eight-lane synthesis measured 1,348 (make units,
# runs/06_eight_lanes.rst), about 10 um, so two lanes fill the 20 um and spread past the
# macro ends. Run 7 routed with it without global-route overflow.
export MACRO_CHANNEL_UM = 20
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
