SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/asap7/are_slice/base
REPORTS := $(BUILD)/reports/asap7/are_slice/base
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
FLOORPLAN_INPUTS := flow/floorplan.mk flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS := flow/place.mk flow/global_place.tcl flow/scan_stitch.tcl
PLACE_INPUTS := flow/place.tcl
CTS_INPUTS := flow/cts.mk flow/cts_macros.tcl flow/cts.tcl
GLOBAL_ROUTE_INPUTS := flow/route.mk flow/pre_global_route.tcl flow/global_route.tcl flow/report_global_route.tcl
ROUTE_INPUTS :=
FINAL_INPUTS :=
ECO_INPUTS := flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_final.tcl
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(FLOW_HOME) $(DONT_USE_CELLS))
FLOORPLAN_HASH := $(call hash,$(FLOORPLAN_INPUTS),$(SYNTH_HASH) $(PLACED_AREA_UM2))
GLOBAL_PLACE_HASH := $(call hash,$(GLOBAL_PLACE_INPUTS),$(FLOORPLAN_HASH))
PLACE_HASH := $(call hash,$(PLACE_INPUTS),$(GLOBAL_PLACE_HASH))
CTS_HASH := $(call hash,$(CTS_INPUTS),$(PLACE_HASH))
GLOBAL_ROUTE_HASH := $(call hash,$(GLOBAL_ROUTE_INPUTS),$(CTS_HASH))
ROUTE_HASH := $(call hash,$(ROUTE_INPUTS),$(GLOBAL_ROUTE_HASH))
FINAL_HASH := $(call hash,$(FINAL_INPUTS),$(ROUTE_HASH))
ECO_HASH := $(call hash,$(ECO_INPUTS),$(FINAL_HASH))

# A stage removes its own stamp and those of the stages after it.
STAGES := synth floorplan global_place place cts global_route route final eco
clear_stamps = rm -f $(foreach stage,$(wordlist $(1),9,$(STAGES)),$(STAMPS)/$(stage).*)

.PHONY: ci synth units floorplan global-place place cts global-route route final eco signoff views
.PHONY: report-place report-cts report-global-route report-final ci-flow check-floorplan check-floorplan-case check-chains-case check-routed-case check-flow-case clean
synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
global-place: $(STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
global-route: $(STAMPS)/global_route.$(GLOBAL_ROUTE_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)

# synthesis
$(STAMPS)/synth.$(SYNTH_HASH):
	@test -f rtl/are_slice.v || { echo "rtl/are_slice.v is missing"; exit 1; }
	$(call clear_stamps,1)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call ORFS_RUN,flow/synth_report.tcl) | grep -A6 '^synthesized cells' > $(BUILD)/synth_cells.txt
	cat $(BUILD)/synth_cells.txt
	mkdir -p $(STAMPS) && touch $@

# Cells by unit come from a synthesis of their own that keeps each unit's module whole,
# since flat synthesis names most cells by number. Its total runs a little above the
# flat one, which loses the optimization across unit boundaries.
UNITS := $(CURDIR)/build/units
UNIT_MODULES := are_in_port are_realign are_unpack are_scan are_block_state are_lane are_acc_ram \
  are_requant are_lfsr are_out_fifo are_ring_node
units:
	$(ORFS) WORK_HOME=$(UNITS) SYNTH_KEEP_MODULES='$(UNIT_MODULES)' do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) WORK_HOME=$(UNITS) run RUN_SCRIPT=$(CURDIR)/flow/unit_report.tcl RUN_LOG_NAME_STEM=unit_report \
	  | sed -n '/^unit /,/^total /p' > $(UNITS)/unit_cells.txt
	cat $(UNITS)/unit_cells.txt

# floorplan, macros, pins, scan swap, taps and grid
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): | $(STAMPS)/synth.$(SYNTH_HASH)
	$(call clear_stamps,2)
	$(ORFS) do-floorplan
	touch $@

# global placement, with pins already fixed
$(STAMPS)/global_place.$(GLOBAL_PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(call clear_stamps,3)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# repair and legal placement
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
	$(call clear_stamps,4)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory report-place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_place)
	touch $@

# clock tree, macro clock buffers and repair after the tree
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	$(call clear_stamps,5)
	$(ORFS) do-4_1_cts do-4_cts
	cp $(REPORTS)/4_cts_clock.txt $(BUILD)/cts_clock.txt
	touch $@

# global route, judged before detailed route
$(STAMPS)/global_route.$(GLOBAL_ROUTE_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	$(call clear_stamps,6)
	$(ORFS) do-5_1_grt
	touch $@
	$(MAKE) --no-print-directory report-global-route

# detailed route with antenna repair, then filler cells
$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/global_route.$(GLOBAL_ROUTE_HASH)
	$(call clear_stamps,7)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, extraction and GDS; the ECO starts from a copy of them
$(STAMPS)/final.$(FINAL_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	$(call clear_stamps,8)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for suffix in odb sdc gds spef; do cp $(RESULTS)/6_final.$$suffix $(RESULTS)/6_routed.$$suffix; done
	touch $@
	$(MAKE) --no-print-directory report-final

# last repairs on the routed database: threshold-voltage swaps first, then buffers and larger
# drivers where swaps cannot close a miss, planned in a timing session, applied and routed in
# sessions of their own, then written out and streamed again
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/final.$(FINAL_HASH)
	$(call clear_stamps,9)
	$(call ORFS_RUN,flow/eco.tcl)
	$(call ORFS_RUN,flow/eco_apply.tcl)
	$(call ORFS_RUN,flow/eco_final.tcl)
	$(ORFS) do-gds
	touch $@
	$(MAKE) --no-print-directory report-final

report-cts:
	cat $(BUILD)/cts_clock.txt

report-global-route:
	cp $(REPORTS)/5_global_route.txt $(BUILD)/global_route_timing.txt
	grep -h -i "overflow" $(BUILD)/logs/asap7/are_slice/base/5_1_grt.log | tail -3 >> $(BUILD)/global_route_timing.txt
	cat $(BUILD)/global_route_timing.txt

report-final:
	REPORT_MODE=func $(call ORFS_RUN,flow/report_timing.tcl,_func)
	REPORT_MODE=shift $(call ORFS_RUN,flow/report_timing.tcl,_shift)
	IMAGE=$(BUILD)/final.png IMAGE_DB=6_final.odb $(call ORFS_RUN,flow/image.tcl,_final)

# hand-off views: GDS, abstract, Liberty for each corner, netlist, parasitics, constraints
VIEWS := $(CURDIR)/build/views
views: eco
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' constraints/are_slice.func.sdc > $(VIEWS)/are_slice.sdc
	for corner in slow fast; do \
	  VIEWS=$(VIEWS) VIEW_CORNER=$$corner $(call ORFS_RUN,flow/views.tcl,_$$corner) || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/are_slice.gds

# Sign-off rebuilds every stage to GDS, the ECO included, then runs the sign-off command and
# the project's own scripts. A script that is missing fails the target like one that fails.
SIGNOFF_ARGS ?=
SIGNOFF_SCRIPTS := scripts/scan_shift.sh scripts/clock_report.sh scripts/clock_report.tcl scripts/four_state.sh scripts/check_floorplan.tcl
signoff: eco
	@failed=""; \
	signoff run $(SIGNOFF_ARGS) signoff/are_slice.toml || failed="$$failed signoff"; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  if [ ! -f $$script ]; then echo "$$script is missing"; failed="$$failed $$script"; fi; \
	done; \
	if [ -f scripts/scan_shift.sh ]; then \
	  scripts/scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt || failed="$$failed scan_shift"; \
	fi; \
	if [ -f scripts/four_state.sh ]; then scripts/four_state.sh || failed="$$failed four_state"; fi; \
	if [ -f scripts/clock_report.sh ] && [ -f scripts/clock_report.tcl ]; then \
	  scripts/clock_report.sh $(RESULTS)/6_final.odb || failed="$$failed clock_report"; \
	fi; \
	if [ -f scripts/check_floorplan.tcl ]; then \
	  CHECK_DB=$(RESULTS)/6_final.odb CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_final) \
	    || failed="$$failed check_floorplan"; \
	  $(MAKE) --no-print-directory check-routed-case || failed="$$failed check_floorplan_routed_case"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: passed"

report-place:
	$(call ORFS_RUN,flow/report_place.tcl)
	IMAGE=$(BUILD)/place.png $(call ORFS_RUN,flow/image.tcl)

# checks held in CI: constraints, macros, supplies, then the floorplan targets
ci-flow: global-place check-floorplan check-floorplan-case check-chains-case check-flow-case
	CHECK_MODE=func $(call ORFS_RUN,flow/ci_checks.tcl,_func)
	CHECK_MODE=shift $(call ORFS_RUN,flow/ci_checks.tcl,_shift)
	@echo "ci-flow: passed"

# A constraint file that names a missing port and leaves outputs free must fail the flow checks.
check-flow-case: global-place
	mkdir -p $(CHECKS)
	! CHECK_MODE=func CHECK_SDC=$(CURDIR)/tests/cases/bad_constraints.sdc $(call ORFS_RUN,flow/ci_checks.tcl,_case) > $(CHECKS)/bad_constraints.log 2>&1
	grep -q "FAIL .*bad_constraints.sdc names objects that do not exist" $(CHECKS)/bad_constraints.log
	grep -q "FAIL check_setup in func is not clean" $(CHECKS)/bad_constraints.log
	@echo "check-flow-case: the planted faults were found"

check-floorplan: global-place
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl)

# The planted case must fail, and fail for the faults that were planted.
check-floorplan-case: global-place
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CASE_DEF=$(CHECKS)/bad_floorplan.def $(call ORFS_RUN,tests/cases/bad_floorplan.tcl)
	! CHECK_DEF=$(CHECKS)/bad_floorplan.def CHECK_CHAINS=absent $(call ORFS_RUN,scripts/check_floorplan.tcl,_case) > $(CHECKS)/bad_floorplan.log 2>&1
	grep -q "FAIL orientation .*g_bank.*2" $(CHECKS)/bad_floorplan.log
	grep -q "FAIL side m_axis_tready" $(CHECKS)/bad_floorplan.log
	@echo "check-floorplan-case: the planted faults were found"

# Chains with planted faults must fail the chain checks, each for its own fault.
check-chains-case: global-place
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CASE_DB=$(CHECKS)/bad_scan_chains.odb $(call ORFS_RUN,tests/cases/bad_scan_chains.tcl)
	! CHECK_DB=$(CHECKS)/bad_scan_chains.odb CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_chains_case) > $(CHECKS)/bad_scan_chains.log 2>&1
	grep -q "FAIL synchronizer u_ring_reset_sync.stage2" $(CHECKS)/bad_scan_chains.log
	grep -q "FAIL lockup chain 5 passes from clk to ring_clk" $(CHECKS)/bad_scan_chains.log
	grep -q "FAIL ends chain 5 starts on clk and ends on ring_clk" $(CHECKS)/bad_scan_chains.log
	grep -q "FAIL chains .* of .* scan flip-flops on the 12 chains" $(CHECKS)/bad_scan_chains.log
	grep -q "FAIL balance" $(CHECKS)/bad_scan_chains.log
	@echo "check-chains-case: the planted faults were found"

# A routed database with a planted wire above M7 must fail the floorplan check's layer count.
check-routed-case:
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/6_final.odb CASE_DB=$(CHECKS)/bad_routed_layers.odb $(call ORFS_RUN,tests/cases/bad_routed_layers.tcl)
	! CHECK_DB=$(CHECKS)/bad_routed_layers.odb CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_routed_case) > $(CHECKS)/bad_routed_layers.log 2>&1
	grep -q "FAIL layers 1 signal wire segments above M7" $(CHECKS)/bad_routed_layers.log
	@echo "check-routed-case: the planted wire was found"

clean:
	rm -rf $(BUILD)

# checks of every landing: model, cases, bench, coverage, mutants, four-state run, flow to global placement, early sign-off
ci:
	scripts/ci.sh
