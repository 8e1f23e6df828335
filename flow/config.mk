PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export DESIGN_NAME = are_slice
export DESIGN_NICKNAME = are_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
# the flow closes the 1250 MHz grade, and the standard grade signs off the same database
export SDC_FILE = $(PROJECT_ROOT)/constraints/are_slice_1250.func.sdc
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
export SKIP_REPORT_METRICS = 1

# synthesis
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow arithmetic at
# this size, so both are left out and ABC maps for delay at the clock period.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 800
export SYNTH_MEMORY_MAX_BITS = 4096

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
