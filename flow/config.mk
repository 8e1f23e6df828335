PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = are_slice
export DESIGN_NICKNAME = are_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/are_slice.func.sdc
export FLOW_SCAN_EN_FREE = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# The first Vt gives the flip-flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# setup
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow arithmetic at
# this size, so both are left out and ABC maps for delay at the clock period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 853
export SYNTH_MEMORY_MAX_BITS = 4096

# floorplan
# PLACED_AREA_UM2 is the placed area of standard cells, taps and macros; the core is
# sized from it for 46% utilization at an aspect ratio of 1.4 (width over height).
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

export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_CHANNEL_UM = 40
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
