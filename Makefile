SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/are_slice/base
LOGS := $(BUILD)/logs/asap7/are_slice/base
STAMPS := $(BUILD)/stamps
CHECKS := $(BUILD)/checks

# The platform sets DONT_USE_CELLS after the design's config, so it is given here. Yosys
# maps flip-flops to DFFHQx4, which has no scan twin; the other flavours of the flops
# are barred so that every register stays LVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
ORFS_SETTINGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
ORFS := env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_SETTINGS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))$(2)

# stage stamps, named by a hash of their inputs' content and of the stage before
hash = $(shell { cat $(1) /dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) constraints/are_slice.func.sdc flow/config.mk flow/setup.tcl
FLOORPLAN_INPUTS := flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := $(wildcard flow/place.tcl)
PLACE_INPUTS :=
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(FLOW_HOME) $(DONT_USE_CELLS) $(PLACED_AREA_UM2))
FLOORPLAN_HASH := $(call hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
GLOBAL_PLACE_HASH := $(call hash,$(GLOBAL_PLACE_INPUTS),$(FLOORPLAN_HASH))
PLACE_HASH := $(call hash,$(PLACE_INPUTS),$(GLOBAL_PLACE_HASH))

.PHONY: synth floorplan global-place place ci-flow check-floorplan check-floorplan-case report-place clean
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
global-place: $(STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)

# synthesis
$(STAMPS)/synth.$(SYNTH_HASH):
	@test -f rtl/are_slice.v || { echo "rtl/are_slice.v is missing"; exit 1; }
	rm -f $(STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call ORFS_RUN,flow/synth_report.tcl) | grep -A6 '^synthesized cells' > $(BUILD)/synth_cells.txt
	cat $(BUILD)/synth_cells.txt
	mkdir -p $(STAMPS) && touch $@

# floorplan, macros, pins, scan swap, taps and grid
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/global_place.* $(STAMPS)/place.*
	$(ORFS) do-floorplan
	touch $@

# global placement, with pins already fixed
$(STAMPS)/global_place.$(GLOBAL_PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/global_place.* $(STAMPS)/place.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# repair and legal placement
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory report-place
	touch $@

report-place:
	$(call ORFS_RUN,flow/report_place.tcl)
	QT_QPA_PLATFORM=offscreen IMAGE=$(BUILD)/place.png $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/image.tcl RUN_LOG_NAME_STEM=image OPENROAD_CMD="openroad -gui -no_init -exit"

# checks held in CI: constraints, macros, supplies, then the floorplan targets
ci-flow: global-place check-floorplan check-floorplan-case
	CHECK_MODE=func $(call ORFS_RUN,flow/ci_checks.tcl,_func)
	CHECK_MODE=shift $(call ORFS_RUN,flow/ci_checks.tcl,_shift)
	@echo "ci-flow: passed"

check-floorplan: global-place
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_CHAINS=absent $(call ORFS_RUN,scripts/check_floorplan.tcl)

# The planted case must fail, and fail for the faults that were planted.
check-floorplan-case: global-place
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CASE_DEF=$(CHECKS)/bad_floorplan.def $(call ORFS_RUN,tests/cases/bad_floorplan.tcl)
	! CHECK_DEF=$(CHECKS)/bad_floorplan.def CHECK_CHAINS=absent $(call ORFS_RUN,scripts/check_floorplan.tcl,_case) > $(CHECKS)/bad_floorplan.log 2>&1
	grep -q "FAIL orientation .*g_bank.*2" $(CHECKS)/bad_floorplan.log
	grep -q "FAIL side m_axis_tready" $(CHECKS)/bad_floorplan.log
	@echo "check-floorplan-case: the planted faults were found"

clean:
	rm -rf $(BUILD)
