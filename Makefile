SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
MUTANT_PROOF_JOBS ?= 3
LEVEL ?= are_slice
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

# Thread counts of the stages, pinned so that a rebuild repeats run 16 whatever NUM_CORES says:
# its stages up to global route ran with 8 threads, and the detailed route, the final stage and
# the ECO stage with 12, at which the detailed route repeats.
PLACE_CORES := 8
ROUTE_CORES := 12

# stage stamps, named by a hash of their inputs' content and of the stage before
hash = $(shell { cat $(1) /dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) constraints/are_slice_1250.func.sdc flow/config.mk flow/setup.tcl
# The floorplan's timing repair reads the margins of cts.mk, and it sources the layer adjustments
# that route.mk names.
FLOORPLAN_INPUTS := flow/floorplan.mk flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl \
  flow/cts.mk flow/route.mk flow/global_route.tcl
GLOBAL_PLACE_INPUTS := flow/place.mk flow/global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl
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

.PHONY: ci synth units floorplan global-place place cts global-route route final eco eco-trial signoff views
.PHONY: report-place report-groups report-cts report-global-route report-final ci-flow check-floorplan check-floorplan-case check-chains-case check-spares-case check-routed-case check-flow-case clean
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
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-yosys-canonicalize do-yosys do-1_synth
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
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-floorplan
	touch $@

# global placement, with pins already fixed
$(STAMPS)/global_place.$(GLOBAL_PLACE_HASH): | $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	$(call clear_stamps,3)
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# repair and legal placement
$(STAMPS)/place.$(PLACE_HASH): | $(STAMPS)/global_place.$(GLOBAL_PLACE_HASH)
	$(call clear_stamps,4)
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory report-place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_place)
	touch $@

# clock tree, macro clock buffers and repair after the tree
$(STAMPS)/cts.$(CTS_HASH): | $(STAMPS)/place.$(PLACE_HASH)
	$(call clear_stamps,5)
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-4_1_cts do-4_cts
	cp $(REPORTS)/4_cts_clock.txt $(BUILD)/cts_clock.txt
	touch $@

# global route, judged before detailed route
$(STAMPS)/global_route.$(GLOBAL_ROUTE_HASH): | $(STAMPS)/cts.$(CTS_HASH)
	$(call clear_stamps,6)
	$(ORFS) NUM_CORES=$(PLACE_CORES) do-5_1_grt
	touch $@
	$(MAKE) --no-print-directory report-global-route

# detailed route with antenna repair, then filler cells
$(STAMPS)/route.$(ROUTE_HASH): | $(STAMPS)/global_route.$(GLOBAL_ROUTE_HASH)
	$(call clear_stamps,7)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# final database, extraction and GDS; the ECO starts from a copy of them
$(STAMPS)/final.$(FINAL_HASH): | $(STAMPS)/route.$(ROUTE_HASH)
	$(call clear_stamps,8)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	for suffix in odb sdc gds spef; do cp $(RESULTS)/6_final.$$suffix $(RESULTS)/6_routed.$$suffix; done
	touch $@
	$(MAKE) --no-print-directory report-final

# last repairs on the routed database: threshold-voltage swaps first, then buffers and larger
# drivers where swaps cannot close a miss, planned in a timing session, applied and routed in
# sessions of their own, then written out and streamed again
$(STAMPS)/eco.$(ECO_HASH): | $(STAMPS)/final.$(FINAL_HASH)
	$(call clear_stamps,9)
	$(call ORFS_RUN,flow/eco.tcl) NUM_CORES=$(ROUTE_CORES)
	$(call ORFS_RUN,flow/eco_apply.tcl) NUM_CORES=$(ROUTE_CORES)
	$(call ORFS_RUN,flow/eco_final.tcl) NUM_CORES=$(ROUTE_CORES)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-gds
	touch $@
	$(MAKE) --no-print-directory report-final

# ECO route trial on a copy of the final database. The ECO stage plans with its hold margin
# raised to ECO_TRIAL_MARGIN ps so that it inserts buffers, or ECO_TRIAL_PLANT buffers are put
# on ring_clk SI pins instead. They are legalized and routed, and the trial needs 0 router
# markers and a legal placement. ECO_KEEP_CUTS=1 leaves the nets cut on a pin's M2 shape
# routed, to show the stop that their rerouting avoids.
ECO_TRIAL := $(CURDIR)/build/eco_trial$(if $(ECO_TRIAL_PLANT),_plant)
ECO_TRIAL_RESULTS := $(ECO_TRIAL)/results/asap7/are_slice/base
ECO_TRIAL_MARGIN ?= 8
ECO_TRIAL_RUN = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(ECO_TRIAL) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))
eco-trial: eco
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL_RESULTS)
	for suffix in odb sdc spef; do cp $(RESULTS)/6_final.$$suffix $(ECO_TRIAL_RESULTS)/6_routed.$$suffix; done
ifdef ECO_TRIAL_PLANT
	ECO_TRIAL_PLANT=$(ECO_TRIAL_PLANT) $(call ECO_TRIAL_RUN,flow/eco_plant.tcl)
else
	ECO_HOLD_MARGIN=$(ECO_TRIAL_MARGIN) $(call ECO_TRIAL_RUN,flow/eco.tcl)
endif
	@grep -q '^buffer ' $(ECO_TRIAL_RESULTS)/eco_changes.txt || { echo "eco-trial: no buffer planned"; exit 1; }
	$(if $(ECO_KEEP_CUTS),ECO_KEEP_CUTS=1) /usr/bin/time -v -o $(ECO_TRIAL)/eco_apply.time $(call ECO_TRIAL_RUN,flow/eco_apply.tcl)
	CHECK_DB=$(ECO_TRIAL_RESULTS)/6_final.odb CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_eco_trial)
	{ echo "changes: $$(grep -c '^buffer ' $(ECO_TRIAL_RESULTS)/eco_changes.txt) buffers, $$(grep -c '^swap ' $(ECO_TRIAL_RESULTS)/eco_changes.txt) swaps, $$(grep -c '^resize ' $(ECO_TRIAL_RESULTS)/eco_changes.txt) resizes"; \
	  grep -h '^eco_route: markers\|^eco_apply: ' $(ECO_TRIAL)/logs/asap7/are_slice/base/eco_apply.log; \
	  grep 'Elapsed (wall clock)\|Maximum resident' $(ECO_TRIAL)/eco_apply.time; } | tee $(ECO_TRIAL)/eco_trial.txt

# setup endpoints under REPORT_GROUPS_PS at a stage, grouped by register as in make grade-paths
REPORT_GROUPS_PS ?= 35
REPORT_GROUPS_DB ?= 5_1_grt.odb
REPORT_GROUPS_PATHS ?= 6
report-groups:
	REPORT_GROUPS_DB=$(REPORT_GROUPS_DB) REPORT_GROUPS_PS=$(REPORT_GROUPS_PS) REPORT_GROUPS_PATHS=$(REPORT_GROUPS_PATHS) \
	  REPORT_GROUPS_PARASITICS=$(if $(filter 5_%,$(REPORT_GROUPS_DB)),global_routing,placement) \
	  $(call ORFS_RUN,flow/report_groups.tcl,_$(basename $(REPORT_GROUPS_DB)))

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

# hand-off views: GDS, abstract, netlist, constraints, scan chains, and late and early Liberty
# and parasitics at each sign-off corner
# ASAP7 has one set of RC rules, so every corner takes the flow's own extraction, which
# check-views holds equal to sign-off's. OpenSTA times no register behind an ICG whose clock arc
# has a when condition, once case analysis holds ENA or SE, so the views read copies of the
# flip-flop libraries without that condition, as sign-off's timing does.
VIEWS ?= $(CURDIR)/build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := SS TT FF
KIT_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM
view_libraries = $(foreach vt,RVT LVT SLVT,$(KIT_LIBRARIES)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBRARIES)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIBRARIES)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEW_WORK)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(KIT_LIBRARIES)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIBRARIES)/fakeregfile_128x64.lib
view_settings = VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_CORNER=$(1) VIEW_SPEF=$(RESULTS)/6_final.spef \
  VIEW_LIBRARIES='$(call view_libraries,$(1))'
.PHONY: views-update view-files check-views check-views-cases
views: eco
	$(MAKE) --no-print-directory view-files

VIEW_MODES := func shift
ODB_SCRIPT := FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 2 -exit
view-files:
	mkdir -p $(VIEW_WORK)
	SPARE_DB=$(RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) SPARE_LIST=$(VIEWS)/are_slice.spares.txt \
	  $(ODB_SCRIPT) scripts/spare_list.tcl 2>&1 | tee $(VIEW_WORK)/spare_list.log
	FINGERPRINT_DB=$(RESULTS)/6_final.odb FINGERPRINT_WRITE=$(VIEWS)/are_slice.base_fingerprint.txt \
	  $(ODB_SCRIPT) scripts/base_fingerprint.tcl 2>&1 | tee $(VIEW_WORK)/base_fingerprint.log
	for library in $(KIT_LIBRARIES)/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do \
	  sed '/timing_type : combinational_fall;/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $$library > $(VIEW_WORK)/$$(basename $$library) || exit 1; \
	done
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(call view_settings,$(corner)) VIEW_MODE=$(mode) \
	  VIEW_MODE_SDC=$(CURDIR)/constraints/are_slice.$(mode).sdc $(call ORFS_RUN,scripts/register_arrival.tcl,_$(mode)_$(corner)) && )) true
	tclsh scripts/write_sdc.tcl func constraints/are_slice.func.sdc $(VIEW_WORK) $(VIEWS)/are_slice.sdc $(VIEW_CORNERS)
	tclsh scripts/write_sdc.tcl shift constraints/are_slice.shift.sdc $(VIEW_WORK) $(VIEWS)/are_slice_shift.sdc $(VIEW_CORNERS)
	tclsh scripts/write_sdc.tcl func constraints/are_slice_1250.func.sdc $(VIEW_WORK) $(VIEWS)/are_slice_1250.sdc $(VIEW_CORNERS)
	tclsh scripts/write_sdc.tcl shift constraints/are_slice.shift.sdc $(VIEW_WORK) $(VIEWS)/are_slice_1250_shift.sdc $(VIEW_CORNERS)
	grep -v '^set_driving_cell' $(VIEWS)/are_slice.sdc > $(VIEW_WORK)/are_slice_model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call view_settings,$(corner)) $(call ORFS_RUN,flow/views.tcl,_$(corner)) && ) true
	$(foreach corner,$(VIEW_CORNERS),tclsh scripts/write_early_liberty.tcl $(VIEWS)/are_slice_$(corner).lib \
	  $(VIEW_WORK)/early_$(corner).tsv $(VIEWS)/are_slice_$(corner)_early.lib && ) true
	cp $(RESULTS)/6_final.gds $(VIEWS)/are_slice.gds
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/are_slice.scan_chains.txt

# The text views an integrator reads are committed in views/, and sign-off compares them with
# the ones just built.
COMMITTED_VIEWS := are_slice.lef are_slice.sdc are_slice_shift.sdc are_slice_1250.sdc are_slice_1250_shift.sdc are_slice.scan_chains.txt \
  $(foreach corner,$(VIEW_CORNERS),are_slice_$(corner).lib are_slice_$(corner)_early.lib) \
  are_slice.spares.txt are_slice.base_fingerprint.txt
views-update: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# The views take the flow's parasitics and are checked against sign-off's timing, so sign-off
# must have run on this 6_final.odb and extracted the same parasitics at every corner. Only the
# header's date may differ.
SIGNOFF_OUT := $(CURDIR)/build/signoff/$(LEVEL)
# the hand-off SDC of the level's grade: are_slice (853 ps) or are_slice_1250 (800 ps)
VIEW_GRADE ?= are_slice
signed_database = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]], sys.argv[2])' \
  $(SIGNOFF_OUT)/report.json $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_final.odb | sha256sum --check --quiet \
  || { echo "$(1): build/signoff holds no sign-off run of this 6_final.odb"; exit 1; }
same_parasitics = { test -s $(1) && test -s $(2) && cmp -s <(grep -v '^\*DATE ' $(1)) <(grep -v '^\*DATE ' $(2)) \
  || { echo "FAIL parasitics $(1) is missing or differs from $(2) beyond the date"; false; }; }

# Checks of the views: the netlist, parasitics and SDC in a plain timer against sign-off's
# endpoint slacks; the Liberty views in a top-level harness against sign-off's port slacks; the
# LEF against the routed database. views/README.rst derives the tolerances.
STA := sta -no_splash -threads $(NUM_CORES) -exit
VIEW_SLACK_TOLERANCE_PS := 1
VIEW_REFERENCE_TOLERANCE_PS := 2.5
VIEW_BOUNDARY_TOLERANCE_PS := 2
VIEW_BOUNDARY_SPAN_SHARE := 0.1
# Early and late views together gave every output's hold within 2.4 ps of sign-off at each
# corner on release 1.1's database, while the late view alone was off by 11 to 126 ps.
VIEW_EARLY_TOLERANCE_PS := 3
VIEW_SUPPLY_LAYER := M9
view_check_settings = VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_CORNER=$(1) SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing \
  VIEW_LIBRARIES='$(call view_libraries,$(1))'
view_timing = $(call view_check_settings,$(1)) VIEW_MODE=$(or $(4),func) VIEW_SDC=$(2) VIEW_TOLERANCE_PS=$(VIEW_SLACK_TOLERANCE_PS) VIEW_TAG_PREFIX=$(5) \
  VIEW_REFERENCE_TOLERANCE_PS=$(VIEW_REFERENCE_TOLERANCE_PS) \
  $(STA) scripts/check_view_timing.tcl 2>&1 | grep -v '^Warning 1212' | tee $(VIEW_WORK)/$(3).log
view_model = $(call view_check_settings,$(1)) VIEW_LIBERTY=$(2) VIEW_EARLY_LIBERTY=$(4) VIEW_HARNESS=$(CURDIR)/tests/cases/are_slice_harness.v \
  VIEW_MODEL_SDC=$(VIEWS)/$(VIEW_GRADE).sdc \
  VIEW_TOLERANCE_PS=$(VIEW_BOUNDARY_TOLERANCE_PS) VIEW_TOLERANCE_SPAN=$(VIEW_BOUNDARY_SPAN_SHARE) VIEW_EARLY_TOLERANCE_PS=$(VIEW_EARLY_TOLERANCE_PS) \
  $(STA) scripts/check_view_model.tcl 2>&1 | grep -v '^Warning 1212' | tee $(VIEW_WORK)/$(3).log
view_lef = VIEW_DB=$(RESULTS)/6_final.odb VIEW_LEF=$(1) VIEW_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) \
  openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/check_view_lef.tcl 2>&1 | tee $(VIEW_WORK)/$(2).log
check-views:
	$(foreach corner,$(VIEW_CORNERS),$(call same_parasitics,$(SIGNOFF_OUT)/parasitics/$(corner).spef,$(RESULTS)/6_final.spef) && ) true
	$(call signed_database,check-views)
	$(foreach corner,$(VIEW_CORNERS),$(call view_timing,$(corner),$(VIEWS)/$(VIEW_GRADE).sdc,check_view_timing_$(corner)) && ) true
	$(foreach corner,$(VIEW_CORNERS),$(call view_timing,$(corner),$(VIEWS)/$(VIEW_GRADE)_shift.sdc,check_view_timing_shift_$(corner),shift) && ) true
	$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner),$(VIEWS)/are_slice_$(corner).lib,check_view_model_$(corner)) && ) true
	$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(corner),$(VIEWS)/are_slice_$(corner).lib,check_view_early_$(corner),$(VIEWS)/are_slice_$(corner)_early.lib) && ) true
	$(call view_lef,$(VIEWS)/are_slice.lef,check_view_lef)
	@echo "check-views: passed"

# Parasitics with one net's capacitance changed, an SDC that sources the sign-off helper, a shift
# SDC without its hold exceptions, a Liberty view without the clock-to-output arc of m_axis_tvalid,
# the late Liberty view read as the early one and a LEF with s_axis_tvalid moved along its edge
# must each fail their check.
check-views-cases: check-views
	sed -e 's/^\*DATE .*/*DATE "planted"/' -e '/^\*D_NET \*1 /s/ [^ ]*$$/ 0.001/' $(RESULTS)/6_final.spef > $(VIEW_WORK)/bad_parasitics.spef
	! $(call same_parasitics,$(VIEW_WORK)/bad_parasitics.spef,$(RESULTS)/6_final.spef) | tee $(VIEW_WORK)/bad_parasitics.log
	grep -q 'FAIL parasitics .*bad_parasitics.spef is missing or differs' $(VIEW_WORK)/bad_parasitics.log
	rm $(VIEW_WORK)/bad_parasitics.spef
	! $(call view_timing,SS,$(CURDIR)/tests/cases/bad_view_source.sdc,bad_view_source,,case_)
	grep -q 'FAIL plain SDC bad_view_source.sdc line 1: invalid command name "source"' $(VIEW_WORK)/bad_view_source.log
	sed 's/\(-clock ring_clk -reference_pin \[get_pins {\)[^}]*/\1u_ring_node.out_word[0]$$_DFF_P_\/CLK/' $(VIEWS)/$(VIEW_GRADE).sdc > $(VIEW_WORK)/bad_view_reference.sdc
	grep -q 'ring_clk -reference_pin \[get_pins {u_ring_node.out_word\[0\]' $(VIEW_WORK)/bad_view_reference.sdc
	! $(call view_timing,SS,$(VIEW_WORK)/bad_view_reference.sdc,bad_view_reference,,case_)
	grep -q '^FAIL reference ring_clk SS: the hand-off -max pin lies ' $(VIEW_WORK)/bad_view_reference.log
	grep -v '^set_false_path -hold' $(VIEWS)/$(VIEW_GRADE)_shift.sdc > $(VIEW_WORK)/bad_view_shift.sdc
	! $(call view_timing,FF,$(VIEW_WORK)/bad_view_shift.sdc,bad_view_shift,shift,case_)
	grep -q '^FAIL hold FF ' $(VIEW_WORK)/bad_view_shift.log
	tclsh tests/cases/bad_view_arc.tcl $(VIEWS)/are_slice_SS.lib m_axis_tvalid $(VIEW_WORK)/bad_view_arc.lib
	! $(call view_model,SS,$(VIEW_WORK)/bad_view_arc.lib,bad_view_arc)
	grep -q 'FAIL setup SS m_axis_tvalid has a slack at sign-off and none at the boundary of the view' $(VIEW_WORK)/bad_view_arc.log
	! $(call view_model,SS,$(VIEWS)/are_slice_SS.lib,bad_view_early,$(VIEWS)/are_slice_SS.lib)
	grep -q '^FAIL hold SS s_axis_tready [-0-9.]* ps at the boundary of the view, [-0-9.]* ps at sign-off, [0-9.]* ps allowed$$' $(VIEW_WORK)/bad_view_early.log
	tclsh tests/cases/bad_view_pin.tcl $(VIEWS)/are_slice.lef s_axis_tvalid 0.864 $(VIEW_WORK)/bad_view_pin.lef
	! $(call view_lef,$(VIEW_WORK)/bad_view_pin.lef,bad_view_pin)
	grep -q 'FAIL pin s_axis_tvalid: LEF west' $(VIEW_WORK)/bad_view_pin.log
	@echo "check-views-cases: the planted faults were found"

# The views of an earlier release against the ones just built. The outline, pins, ports and
# clocks must be equal, and every other change is reported for the top. RELEASE_BASE is the
# commit that holds the earlier release's views in RELEASE_BASE_VIEWS (77fa424 holds release
# 2.1's in views/2.1).
RELEASE_BASE ?= 77fa424
RELEASE_BASE_VIEWS ?= views/2.1
RELEASE_VIEWS := $(VIEW_WORK)/release_$(RELEASE_BASE)
compare_views = python3 scripts/compare_views.py --base-label $(3) $(1) $(2) \
  $(VIEW_WORK)/$(4).txt $(VIEW_WORK)/$(4)_arcs.tsv $(VIEW_WORK)/$(4)_pins.tsv
.PHONY: compare-release compare-release-case
compare-release:
	rm -rf $(RELEASE_VIEWS)
	mkdir -p $(RELEASE_VIEWS)
	git archive -o $(RELEASE_VIEWS)/views.tar $(RELEASE_BASE) $(RELEASE_BASE_VIEWS)
	tar -xf $(RELEASE_VIEWS)/views.tar -C $(RELEASE_VIEWS)
	$(call compare_views,$(RELEASE_VIEWS)/$(RELEASE_BASE_VIEWS),$(VIEWS),$(RELEASE_BASE),compare_release)

# The views compared with copies of themselves must pass, and fail once s_axis_tvalid is moved
# along its edge in the LEF or clk gets another period in the func SDC.
RELEASE_CASE := $(VIEW_WORK)/release_case
compare-release-case:
	rm -rf $(RELEASE_CASE)
	mkdir -p $(RELEASE_CASE)/pin $(RELEASE_CASE)/clock
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(RELEASE_CASE)/pin/
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(RELEASE_CASE)/clock/
	$(call compare_views,$(VIEWS),$(RELEASE_CASE)/pin,views,compare_release_same) > $(VIEW_WORK)/compare_release_same.log
	tclsh tests/cases/bad_view_pin.tcl $(VIEWS)/are_slice.lef s_axis_tvalid 0.864 $(RELEASE_CASE)/pin/are_slice.lef
	! $(call compare_views,$(VIEWS),$(RELEASE_CASE)/pin,views,compare_release_pin) > $(VIEW_WORK)/compare_release_pin.log
	grep -q '^FAIL lef pin s_axis_tvalid shapes: M4 ' $(VIEW_WORK)/compare_release_pin.log
	grep -q '^compare-release: failed, 1 FAIL line$$' $(VIEW_WORK)/compare_release_pin.log
	sed 's/^create_clock -name clk -period 853 /create_clock -name clk -period 800 /' $(VIEWS)/are_slice.sdc > $(RELEASE_CASE)/clock/are_slice.sdc
	grep -q '^create_clock -name clk -period 800 ' $(RELEASE_CASE)/clock/are_slice.sdc
	! $(call compare_views,$(VIEWS),$(RELEASE_CASE)/clock,views,compare_release_clock) > $(VIEW_WORK)/compare_release_clock.log
	grep -q '^FAIL sdc func clock clk period: 853 in base, 800 in new' $(VIEW_WORK)/compare_release_clock.log
	@echo "compare-release-case: the planted faults were found"

# Ports cycle by cycle against release 2.1's RTL under the bench: every output and input of the
# slice at each clk and ring_clk edge in all twelve tests, with 2.1's REVISION value set to this
# release's. The case plants two one-cycle slips in the output queue, which must each fail.
.PHONY: port-trace port-trace-case
port-trace:
	scripts/port_trace.sh --release-2.1 build/port_trace/release_2_1

port-trace-case:
	scripts/port_trace.sh --case build/port_trace/case

# Formal checks of the hand mutants of release 3.0's new lines: each equivalent one against the
# RTL under the environment's assumptions, each caught one refuted, and the assumptions asserted on
# the slice. It fails while any equivalent mutant is only bounded, which ten of them are.
.PHONY: mutant-proof
mutant-proof:
	python3 scripts/mutant_proof.py build/mutant_proof --jobs $(MUTANT_PROOF_JOBS)

# The 1250 grade's hand-off SDC against the standard grade's: in func only the clk period and its
# four one-period bounds may differ, and in shift nothing. The case changes the 1250 SDC's setup
# uncertainty in a copy, which must fail.
.PHONY: compare-grades compare-grades-case
compare-grades:
	mkdir -p $(VIEW_WORK)
	python3 scripts/compare_grades.py $(VIEWS) | tee $(VIEW_WORK)/compare_grades.log

compare-grades-case:
	rm -rf $(VIEW_WORK)/grades_case
	mkdir -p $(VIEW_WORK)/grades_case
	cp $(VIEWS)/are_slice.sdc $(VIEWS)/are_slice_shift.sdc $(VIEWS)/are_slice_1250_shift.sdc $(VIEW_WORK)/grades_case/
	sed 's/^set_clock_uncertainty -setup 26 /set_clock_uncertainty -setup 20 /' $(VIEWS)/are_slice_1250.sdc > $(VIEW_WORK)/grades_case/are_slice_1250.sdc
	grep -q '^set_clock_uncertainty -setup 20 ' $(VIEW_WORK)/grades_case/are_slice_1250.sdc
	! python3 scripts/compare_grades.py $(VIEW_WORK)/grades_case > $(VIEW_WORK)/compare_grades_case.log
	grep -q "^FAIL func command [0-9]*: 'set_clock_uncertainty -setup 26" $(VIEW_WORK)/compare_grades_case.log
	@echo "compare-grades-case: the changed uncertainty was found"

# Functional ECO on the final database, as release 1.1 was made on release 1.0's and release 2.1
# on release 2.0's (their commits hold each ECO's patch, mapping and configuration). eco-patch
# applies ECO_PATCH, a patch of the RTL and tests, to a copy of the project, eco-synth synthesizes
# the copy, and eco-function adds the changed fan-in to a copy of the final database and routes it.
ECO_PATCH ?=
ECO_COPY := $(CURDIR)/build/eco/patched
ECO_BUILD := $(CURDIR)/build/eco/flow
ECO_RESULTS := $(ECO_BUILD)/results/asap7/are_slice/base
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_REGISTER := u_requant.round_zero$$_DFF_P_
ECO_LIBERTY := $(foreach kind,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz)))
ECO_ORFS := $(ORFS) WORK_HOME=$(ECO_BUILD)
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(1)))$(2)

# Synthesis follows the patch's RTL part only, so that a change to its tests keeps the database.
ECO_RTL_PATCH := $(if $(ECO_PATCH),$(shell awk '/^diff --git /{keep = ($$3 ~ /^a\/rtl\//)} keep' $(ECO_PATCH) | sha256sum | cut -c1-16))
ECO_SYNTH_HASH := $(call hash,$(SYNTH_INPUTS),$(SYNTH_HASH) $(ECO_RTL_PATCH))
ECO_FUNCTION_INPUTS := flow/eco_patch.py flow/eco_function.tcl flow/eco_route.tcl flow/eco_final.tcl
ECO_FUNCTION_HASH := $(call hash,$(ECO_FUNCTION_INPUTS),$(ECO_HASH) $(ECO_SYNTH_HASH))
.PHONY: eco-patch eco-synth eco-function
eco-patch:
	@test -f "$(ECO_PATCH)" || { echo "eco-patch: ECO_PATCH must name the change as a patch of the project"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests flow constraints $(ECO_COPY)/
	patch -d $(ECO_COPY) -p1 -s -f --no-backup-if-mismatch < $(ECO_PATCH)

eco-synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
$(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH):
	$(MAKE) --no-print-directory eco-patch
	rm -f $(ECO_STAMPS)/*
	$(ECO_ORFS) DESIGN_CONFIG=$(ECO_COPY)/flow/config.mk do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(ECO_STAMPS) && touch $@

# The gate is found and proved on the two synthesized netlists, and must not be found between a
# netlist and itself. Release 1.0's final database, constraints and parasitics are the start, and
# the database must match the committed base fingerprint before anything is changed.
eco-function: $(ECO_STAMPS)/function.$(ECO_FUNCTION_HASH)
$(ECO_STAMPS)/function.$(ECO_FUNCTION_HASH): | $(STAMPS)/eco.$(ECO_HASH) $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
	$(MAKE) --no-print-directory check-fingerprint FINGERPRINT_DB=$(RESULTS)/6_final.odb
	rm -f $(ECO_STAMPS)/function.*
	mkdir -p $(ECO_RESULTS)
	! python3 flow/eco_patch.py $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.v '$(ECO_REGISTER)' /dev/null $(ECO_LIBERTY) \
	  > $(ECO_BUILD)/eco_patch_case.log 2>&1
	cat $(ECO_BUILD)/eco_patch_case.log
	grep -q 'the same in both netlists' $(ECO_BUILD)/eco_patch_case.log
	for suffix in odb sdc spef; do cp $(RESULTS)/6_final.$$suffix $(ECO_RESULTS)/6_routed.$$suffix; done
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	python3 flow/eco_patch.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v '$(ECO_REGISTER)' $(ECO_RESULTS)/eco_function.txt $(ECO_LIBERTY)
	/usr/bin/time -v -o $(ECO_BUILD)/eco_function.time $(call ECO_RUN,flow/eco_function.tcl)
	$(call ECO_RUN,flow/eco_final.tcl)
	$(ECO_ORFS) do-gds
	{ grep -h '^eco_function: \|^eco_route: ' $(ECO_BUILD)/logs/asap7/are_slice/base/eco_function.log; \
	  grep 'Elapsed (wall clock)\|Maximum resident' $(ECO_BUILD)/eco_function.time; } | tee $(ECO_BUILD)/eco_function.txt
	touch $@
	$(MAKE) --no-print-directory report-final BUILD=$(ECO_BUILD)

# Metal-only ECO on the spare cells, as release 2.1 was made on release 2.0's final database.
# eco-logic derives the change as gates over the released netlist's nets (flow/eco_revision.py
# holds release 2.1's derivation, to be written anew for another change), eco-map maps them onto
# spares by measured distance and writes the mapping with each net's estimated length, slew and
# hold, and eco-prove proves the mapped netlist against the patched RTL's synthesis. The
# mapping is committed: eco-map fails when the one it derives differs, and eco-map-update
# takes it.
ECO_MAP ?=
ECO_MAP_BUILT := $(ECO_BUILD)/revision_map.txt
ECO_PROVE_LIBERTY := $(ECO_LIBERTY) $(wildcard $(KIT_LIBRARIES)/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib) $(KIT_LIBRARIES)/fakeregfile_128x64.lib
ECO_METAL_INPUTS := flow/eco_revision.py flow/eco_map.tcl flow/eco_prove.py flow/eco_metal.tcl flow/eco_metal_route.py \
  flow/eco_metal_splice.py flow/eco_metal_check.tcl flow/eco_final.tcl $(ECO_MAP)
ECO_METAL_HASH := $(call hash,$(ECO_METAL_INPUTS),$(ECO_HASH) $(ECO_SYNTH_HASH))
.PHONY: eco-logic eco-map-built eco-map eco-map-update eco-prove eco-prove-case eco-metal check-eco-map check-eco-map-case
eco-logic: | $(STAMPS)/eco.$(ECO_HASH) $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
	mkdir -p $(ECO_RESULTS)
	python3 flow/eco_revision.py $(RESULTS)/6_final.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/eco_logic.txt $(ECO_PROVE_LIBERTY) \
	  | tee $(ECO_BUILD)/eco_logic.log

eco-map-built: eco-logic
	for suffix in odb sdc spef; do cp $(RESULTS)/6_final.$$suffix $(ECO_RESULTS)/6_routed.$$suffix; done
	ECO_MAP_OUT=$(ECO_MAP_BUILT) $(call ECO_RUN,flow/eco_map.tcl)

eco-map: eco-map-built
	diff $(ECO_MAP) $(ECO_MAP_BUILT) || { echo "eco-map: the derived mapping differs from $(ECO_MAP)"; exit 1; }

eco-map-update: eco-map-built
	cp $(ECO_MAP_BUILT) $(ECO_MAP)

eco-prove: | $(STAMPS)/eco.$(ECO_HASH) $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
	python3 flow/eco_prove.py $(RESULTS)/6_final.v $(ECO_RESULTS)/1_2_yosys.v $(ECO_MAP) $(ECO_BUILD)/mapped.v $(ECO_PROVE_LIBERTY) \
	  | grep -v '^eco_prove: proved u' | tee $(ECO_BUILD)/eco_prove.log
	grep -q '^eco_prove: proved, ' $(ECO_BUILD)/eco_prove.log

# The mapping with the inputs of one NOR2 swapped onto the wrong literal must fail the proof.
eco-prove-case: | $(STAMPS)/eco.$(ECO_HASH) $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
	mkdir -p $(CHECKS)
	awk '$$1 == "pin" && $$2 ~ /nor2.*\/A$$/ && !done {held = $$0; done = 1; next} {print} END {split(held, f, " "); print "pin", f[2], "spare_g0_low"}' \
	  $(ECO_MAP) > $(CHECKS)/bad_revision_map.txt
	! diff -q $(ECO_MAP) $(CHECKS)/bad_revision_map.txt > /dev/null
	! python3 flow/eco_prove.py $(RESULTS)/6_final.v $(ECO_RESULTS)/1_2_yosys.v $(CHECKS)/bad_revision_map.txt $(CHECKS)/bad_mapped.v \
	  $(ECO_PROVE_LIBERTY) > $(CHECKS)/bad_revision_map.log 2>&1
	tail -3 $(CHECKS)/bad_revision_map.log
	grep -q '^eco_prove: .*differ' $(CHECKS)/bad_revision_map.log
	@echo "eco-prove-case: the miswired spare was found"

# The bound on rerouted nets in the ECO level is the count of the mapping's net lines. The case
# raises the bound by one in a copy of the configuration, which must fail.
ECO_TOML ?= signoff/$(ECO_LEVEL_NAME).toml
check-eco-map:
	@count=$$(grep -c '^net ' $(ECO_MAP)); \
	bound=$$(awk '/figure = "nets_rerouted"/{found = 1} found && /^max = /{print $$3; exit}' $(ECO_TOML)); \
	echo "check-eco-map: $$count nets in $(ECO_MAP), nets_rerouted at most $$bound in $(ECO_TOML)"; \
	test -n "$$bound" && test "$$count" = "$$bound" || { echo "check-eco-map: FAIL"; exit 1; }

check-eco-map-case:
	mkdir -p $(CHECKS)
	awk '/figure = "nets_rerouted"/{found = 1} found && /^max = /{$$3 = $$3 + 1; found = 0} {print}' $(ECO_TOML) > $(CHECKS)/bad_eco_bound.toml
	! $(MAKE) --no-print-directory check-eco-map ECO_TOML=$(CHECKS)/bad_eco_bound.toml > $(CHECKS)/bad_eco_bound.log 2>&1
	grep -q '^check-eco-map: FAIL' $(CHECKS)/bad_eco_bound.log
	@echo "check-eco-map-case: the raised bound was found"

# The base fingerprint is checked on the start and on the result. Only the mapping's nets are
# routed, in a session of their own with every other net held (flow/eco_metal_route.py).
eco-metal: $(ECO_STAMPS)/metal.$(ECO_METAL_HASH)
$(ECO_STAMPS)/metal.$(ECO_METAL_HASH): | $(STAMPS)/eco.$(ECO_HASH) $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
	$(MAKE) --no-print-directory check-fingerprint FINGERPRINT_DB=$(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-eco-map check-eco-map-case eco-map eco-prove eco-prove-case
	rm -f $(ECO_STAMPS)/metal.* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_eco_* $(ECO_RESULTS)/eco_metal_*
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	ECO_MAP=$(CURDIR)/$(ECO_MAP) $(call ECO_RUN,flow/eco_metal.tcl)
	for round in 1 2 3; do \
	  /usr/bin/time -v -o $(ECO_BUILD)/eco_metal_route_$$round.time $(call ECO_RUN,flow/eco_metal_route.py,_$$round) && \
	  $(call ECO_RUN,flow/eco_metal_splice.py,_$$round) && \
	  ECO_CHECK=final $(call ECO_RUN,flow/eco_metal_check.tcl,_final_$$round) || exit 1; \
	  if [ $$round = 1 ]; then ECO_CHECK=start $(call ECO_RUN,flow/eco_metal_check.tcl,_start) || exit 1; fi; \
	  if [ ! -s $(ECO_RESULTS)/eco_metal_markers.txt ]; then echo "eco-metal: round $$round left no new marker"; break; fi; \
	  if [ $$round = 3 ]; then echo "eco-metal: new markers remain after 3 routing rounds"; exit 1; fi; \
	  cat $(ECO_RESULTS)/eco_metal_markers.txt >> $(ECO_RESULTS)/eco_metal_avoid.txt; \
	done
	$(call ECO_RUN,flow/eco_final.tcl)
	$(ECO_ORFS) do-gds
	$(MAKE) --no-print-directory check-fingerprint FINGERPRINT_DB=$(ECO_RESULTS)/6_final.odb
	{ grep -h '^eco_metal' $(ECO_BUILD)/logs/asap7/are_slice/base/eco_metal*.log; \
	  grep 'Elapsed (wall clock)\|Maximum resident' $(ECO_BUILD)/eco_metal_route_*.time; } | tee $(ECO_BUILD)/eco_metal.txt
	touch $@
	$(MAKE) --no-print-directory report-final BUILD=$(ECO_BUILD)

# Picture of the metal-only ECO for the release notes: the box of the ECO's rule check, with the
# routed nets' wires and the spares used. doc/images/eco_2_1.png was written by this target at
# release 2.1's commit.
ECO_IMAGE ?=
.PHONY: eco-image
eco-image: eco-metal
	@test -n "$(ECO_IMAGE)" || { echo "eco-image: ECO_IMAGE must name the picture"; exit 1; }
	ECO_MAP=$(CURDIR)/$(ECO_MAP) ECO_IMAGE_SHAPES=$(ECO_BUILD)/eco_image_shapes.txt $(call ECO_RUN,flow/eco_image_shapes.py)
	python3 flow/eco_image.py $(ECO_BUILD)/eco_image_shapes.txt $(ECO_IMAGE)

# Sign-off's worst path of each kind (register, input, output and macro paths at SS, and hold at
# FF), reported in full on sign-off's netlist and parasitics for the run records, with the delay
# chains at the clock ports. It reads the flip-flop libraries that the views use.
worst_settings = WORST_CORNER=$(1) WORST_SIDE=$(2) WORST_LIBRARIES='$(call view_libraries,$(1))' \
  WORST_NETLIST=$(RESULTS)/6_final.v WORST_SPEF=$(SIGNOFF_OUT)/parasitics/$(1).spef WORST_SDC=$(VIEWS)/$(VIEW_GRADE).sdc WORST_WORK=$(VIEW_WORK) \
  WORST_SIGNOFF=$(SIGNOFF_OUT)/timing/func/$(1)/sta.tsv WORST_THROUGH=$(SPARE_MAP)
# Every setup endpoint under GRADE_THRESHOLD_PS at SS in sign-off's table of a level, grouped by
# launching and capturing register with the cause of each group's worst path, and every clock-gate
# enable that a port reaches, with its slack. The 1250 grade's sign-off and plain SDC by default.
GRADE_THRESHOLD_PS ?= 25
GRADE_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/are_slice_1250
GRADE_SDC ?= $(VIEWS)/are_slice_1250.sdc
.PHONY: grade-paths
grade-paths:
	GRADE_LIBRARIES='$(call view_libraries,SS)' GRADE_NETLIST=$(RESULTS)/6_final.v GRADE_SPEF=$(GRADE_SIGNOFF_OUT)/parasitics/SS.spef \
	  GRADE_SDC=$(GRADE_SDC) GRADE_SIGNOFF=$(GRADE_SIGNOFF_OUT)/timing/func/SS/sta.tsv GRADE_THRESHOLD_PS=$(GRADE_THRESHOLD_PS) \
	  GRADE_WORK=$(VIEW_WORK) $(STA) scripts/grade_paths.tcl 2>&1 | grep -v '^Warning' | tee $(VIEW_WORK)/grade_paths.log

.PHONY: worst-paths
worst-paths:
	$(call worst_settings,SS,max) $(STA) scripts/worst_paths.tcl 2>&1 | grep -v '^Warning 1212' | tee $(VIEW_WORK)/worst_paths_SS.log
	$(call worst_settings,FF,min) $(STA) scripts/worst_paths.tcl 2>&1 | grep -v '^Warning 1212' | tee $(VIEW_WORK)/worst_paths_FF.log

# Sign-off rebuilds every stage to GDS, the ECO stage included, and the hand-off views, then runs
# the sign-off command and the project's own scripts at both grades on the one database: level
# are_slice with the standard grade's SDC and are_slice_1250 with the 800 ps one. A script that is
# missing fails the level like one that fails. The view cases run with -o check-views, since the
# checks have just run.
SIGNOFF_ARGS ?=
FOUR_STATE_RTL ?= rtl
SIGNOFF_SCRIPTS := scripts/compare_grades.py scripts/port_trace.sh scripts/port_trace.sv scripts/scan_shift.sh scripts/clock_corners.sh scripts/clock_corners.tcl scripts/clock_report.sh scripts/clock_report.tcl scripts/four_state.sh scripts/check_floorplan.tcl \
  scripts/check_view_timing.tcl scripts/check_view_model.tcl scripts/check_view_lef.tcl
.PHONY: signoff-level signoff-scripts eco-views eco-signoff
signoff: views
	@failed=""; \
	$(MAKE) --no-print-directory signoff-level || failed="$$failed $(LEVEL)"; \
	$(MAKE) --no-print-directory signoff-level LEVEL=are_slice_1250 VIEW_GRADE=are_slice_1250 || failed="$$failed are_slice_1250"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: passed"

signoff-level:
	@failed=""; \
	signoff run $(SIGNOFF_ARGS) signoff/$(LEVEL).toml || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed scripts"; \
	if [ -n "$$failed" ]; then echo "signoff $(LEVEL): failed:$$failed"; exit 1; fi; \
	echo "signoff $(LEVEL): passed"

# the project's own scripts on a level whose sign-off run has just ended
signoff-scripts:
	@failed=""; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check_views"; \
	$(MAKE) --no-print-directory -o check-views check-views-cases || failed="$$failed check_views_cases"; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  if [ ! -f $$script ]; then echo "$$script is missing"; failed="$$failed $$script"; fi; \
	done; \
	if [ -f scripts/scan_shift.sh ]; then \
	  scripts/scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt || failed="$$failed scan_shift"; \
	fi; \
	if [ -f scripts/four_state.sh ]; then FOUR_STATE_RTL=$(FOUR_STATE_RTL) scripts/four_state.sh || failed="$$failed four_state"; fi; \
	$(MAKE) --no-print-directory clock-corners || failed="$$failed clock_corners"; \
	$(MAKE) --no-print-directory compare-release compare-release-case || failed="$$failed compare_release"; \
	$(MAKE) --no-print-directory compare-grades compare-grades-case || failed="$$failed compare_grades"; \
	$(MAKE) --no-print-directory port-trace port-trace-case || failed="$$failed port_trace"; \
	$(MAKE) --no-print-directory scripts-cases || failed="$$failed scripts_cases"; \
	$(MAKE) --no-print-directory clock-corners-case || failed="$$failed clock_corners_case"; \
	if [ -f scripts/clock_report.sh ] && [ -f scripts/clock_report.tcl ]; then \
	  CLOCK_REPORT_TAG=$(LEVEL) CLOCK_REPORT_SPEF='$(SIGNOFF_OUT)/parasitics/{CORNER}.spef' \
	    scripts/clock_report.sh $(RESULTS)/6_final.odb || failed="$$failed clock_report"; \
	fi; \
	if [ -f scripts/check_floorplan.tcl ]; then \
	  CHECK_DB=$(RESULTS)/6_final.odb CHECK_SPARE_MAP=$(SPARE_MAP) CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_final) \
	    || failed="$$failed check_floorplan"; \
	  $(MAKE) --no-print-directory check-routed-case || failed="$$failed check_floorplan_routed_case"; \
	fi; \
	$(MAKE) --no-print-directory check-fingerprint-case || failed="$$failed check_fingerprint_case"; \
	$(MAKE) --no-print-directory check-spare-list-case || failed="$$failed check_spare_list_case"; \
	if [ -n "$(SPARE_MAP)" ]; then \
	  $(MAKE) --no-print-directory check-spare-use-case || failed="$$failed check_spare_use_case"; \
	fi; \
	if [ -n "$(GDS_BASE)" ]; then \
	  $(MAKE) --no-print-directory compare-gds compare-gds-case || failed="$$failed compare_gds"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff scripts $(LEVEL): failed:$$failed"; exit 1; fi; \
	echo "signoff scripts $(LEVEL): passed"

# The top balances its clock to the stream port registers, so their mean clk arrival stays
# within 10 ps of release 1.1's at SS and FF (scripts/clock_corners.sh on release 1.1's signed-off
# database and parasitics). The planted case asks for 20 ps more at SS and must fail.
CLOCK_PORT_TARGET := SS 235.1 FF 158.8
CLOCK_PORT_TOLERANCE_PS := 10
.PHONY: clock-corners clock-corners-case
clock-corners:
	mkdir -p $(VIEW_WORK)
	CLOCK_PORT_TARGET='$(CLOCK_PORT_TARGET)' CLOCK_PORT_TOLERANCE_PS=$(CLOCK_PORT_TOLERANCE_PS) \
	  scripts/clock_corners.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics | tee $(VIEW_WORK)/clock_corners.log

clock-corners-case:
	mkdir -p $(VIEW_WORK)
	! CLOCK_CORNERS=SS CLOCK_PORT_TARGET='SS $(shell awk '{print $$2 + 20}' <<< '$(CLOCK_PORT_TARGET)')' CLOCK_PORT_TOLERANCE_PS=$(CLOCK_PORT_TOLERANCE_PS) \
	  scripts/clock_corners.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics > $(VIEW_WORK)/clock_corners_case.log
	grep -q '^clock corners: FAIL SS port registers mean' $(VIEW_WORK)/clock_corners_case.log
	@echo "clock-corners-case: the planted fault was found"

# A chain description out of order must fail the scan shift, and limits tighter than any layout
# meets must fail each section of the clock report, which reads sign-off's parasitics.
.PHONY: scripts-cases
scripts-cases:
	mkdir -p $(CHECKS)
	scripts/scan_shift.sh --bad $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt > $(CHECKS)/scan_shift_bad.log 2>&1
	grep -q '^SCAN SHIFT FAIL' $(CHECKS)/scan_shift_bad.log
	! CLOCK_REPORT_ENV=tests/cases/clock_report_tight.env CLOCK_REPORT_SPEF='$(SIGNOFF_OUT)/parasitics/{CORNER}.spef' \
	  scripts/clock_report.sh $(RESULTS)/6_final.odb > $(CHECKS)/clock_report_tight.log 2>&1
	grep -q 'CLOCK REPORT FAIL .*clock pins over the slew limit' $(CHECKS)/clock_report_tight.log
	grep -q 'CLOCK REPORT FAIL .*SLVT share .* over 5%' $(CHECKS)/clock_report_tight.log
	grep -q 'CLOCK REPORT FAIL .*clk insertion delay .* over 100' $(CHECKS)/clock_report_tight.log
	grep -q 'clock report: parasitics read from .*/parasitics/{CORNER}.spef' $(CHECKS)/clock_report_tight.log
	@echo "scripts-cases: the planted faults were found"

# A functional ECO's views and its levels, with its own database, views and patched RTL. The ECO of
# a release that has two speed grades is signed off at both: ECO_LEVEL_NAME at the standard
# grade's SDC and ECO_LEVEL_NAME_1250 at the 1250 grade's, whose limits are locked with the ECO's
# plan. ECO_RELEASE_BASE is the commit of the release that the ECO starts from.
ECO_VIEWS := $(CURDIR)/build/eco/views
ECO_RELEASE_BASE ?=
ECO_LEVEL := BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) SPARE_MAP=$(CURDIR)/$(ECO_MAP) GDS_BASE=$(RESULTS)/6_final.gds \
  RELEASE_BASE=$(ECO_RELEASE_BASE) RELEASE_BASE_VIEWS=views
ECO_LEVEL_NAME ?= are_slice_eco
eco-views: eco-metal
	$(MAKE) --no-print-directory view-files $(ECO_LEVEL)

# The scan chains and the base fingerprint of the ECO must be its base release's.
ECO_COMMITTED_VIEWS ?=
.PHONY: eco-views-update
eco-views-update: eco-views
	@test -n "$(ECO_COMMITTED_VIEWS)" || { echo "eco-views-update: ECO_COMMITTED_VIEWS must name the folder"; exit 1; }
	cmp $(ECO_VIEWS)/are_slice.scan_chains.txt views/are_slice.scan_chains.txt
	cmp $(ECO_VIEWS)/are_slice.base_fingerprint.txt views/are_slice.base_fingerprint.txt
	mkdir -p $(ECO_COMMITTED_VIEWS)
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEWS)/

eco-signoff: eco-views
	@test -n "$(ECO_RELEASE_BASE)" || { echo "eco-signoff: ECO_RELEASE_BASE must name the base release's commit"; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory signoff-level $(ECO_LEVEL) LEVEL=$(ECO_LEVEL_NAME) FOUR_STATE_RTL=$(ECO_COPY)/rtl \
	  || failed="$$failed $(ECO_LEVEL_NAME)"; \
	$(MAKE) --no-print-directory signoff-level $(ECO_LEVEL) LEVEL=$(ECO_LEVEL_NAME)_1250 VIEW_GRADE=are_slice_1250 \
	  FOUR_STATE_RTL=$(ECO_COPY)/rtl || failed="$$failed $(ECO_LEVEL_NAME)_1250"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: passed"

report-place:
	$(call ORFS_RUN,flow/report_place.tcl)
	IMAGE=$(BUILD)/place.png $(call ORFS_RUN,flow/image.tcl)

# checks held in CI: constraints, macros, supplies, then the floorplan targets
ci-flow: global-place check-floorplan check-floorplan-case check-chains-case check-spares-case check-flow-case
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

# A missing, a moved and an unheld spare gate, and a spare flip-flop moved to ring_clk far
# from the ring node, must each fail the spare count.
check-spares-case: global-place
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/3_3_place_gp.odb CASE_DB=$(CHECKS)/bad_spares.odb $(call ORFS_RUN,tests/cases/bad_spares.tcl)
	! CHECK_DB=$(CHECKS)/bad_spares.odb CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_spares_case) > $(CHECKS)/bad_spares.log 2>&1
	grep -q "FAIL spares spare_g5 lacks nand2_1" $(CHECKS)/bad_spares.log
	grep -q "FAIL spares spare_g7 spreads over" $(CHECKS)/bad_spares.log
	grep -q "FAIL spares spare_g9_or2 is not dont_touch" $(CHECKS)/bad_spares.log
	grep -q "FAIL spares spare_g0 is on ring_clk .* from the ring node" $(CHECKS)/bad_spares.log
	grep -q "FAIL spares 5 spare flip-flops on ring_clk" $(CHECKS)/bad_spares.log
	@echo "check-spares-case: the planted faults were found"

# A routed database with a planted wire above M7 must fail the floorplan check's layer count.
check-routed-case:
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/6_final.odb CASE_DB=$(CHECKS)/bad_routed_layers.odb $(call ORFS_RUN,tests/cases/bad_routed_layers.tcl)
	! CHECK_DB=$(CHECKS)/bad_routed_layers.odb CHECK_SPARE_MAP=$(SPARE_MAP) CHECK_LEGAL=1 CHECK_CHAINS=required $(call ORFS_RUN,scripts/check_floorplan.tcl,_routed_case) > $(CHECKS)/bad_routed_layers.log 2>&1
	grep -q "FAIL layers 1 signal wire segments above M7" $(CHECKS)/bad_routed_layers.log
	@echo "check-routed-case: the planted wire was found"

# The base layers of a database against the committed fingerprint: master, place and orientation of
# every instance. A metal-only ECO must start from the base that the fingerprint was written from.
.PHONY: check-fingerprint check-fingerprint-case
FINGERPRINT_DB ?= $(RESULTS)/6_final.odb
check-fingerprint:
	FINGERPRINT_DB=$(FINGERPRINT_DB) FINGERPRINT_COMPARE=$(CURDIR)/views/are_slice.base_fingerprint.txt \
	  $(if $(FINGERPRINT_REFERENCE),FINGERPRINT_REFERENCE=$(FINGERPRINT_REFERENCE)) $(ODB_SCRIPT) scripts/base_fingerprint.tcl

# A tap cell moved by one site must fail the compare, which names its row and the instance. The
# case fingerprints its own database first, since the committed file may belong to another build.
check-fingerprint-case:
	mkdir -p $(CHECKS)
	FINGERPRINT_DB=$(RESULTS)/6_final.odb FINGERPRINT_WRITE=$(CHECKS)/base_fingerprint.txt $(ODB_SCRIPT) scripts/base_fingerprint.tcl
	CHECK_DB=$(RESULTS)/6_final.odb CASE_DB=$(CHECKS)/bad_fingerprint.odb $(ODB_SCRIPT) tests/cases/bad_fingerprint.tcl \
	  > $(CHECKS)/bad_fingerprint_plant.log 2>&1
	! FINGERPRINT_DB=$(CHECKS)/bad_fingerprint.odb FINGERPRINT_COMPARE=$(CHECKS)/base_fingerprint.txt \
	  FINGERPRINT_REFERENCE=$(RESULTS)/6_final.odb $(ODB_SCRIPT) scripts/base_fingerprint.tcl > $(CHECKS)/bad_fingerprint.log 2>&1
	cat $(CHECKS)/bad_fingerprint_plant.log $(CHECKS)/bad_fingerprint.log
	read -r _ instance _ row _ < <(grep '^planted ' $(CHECKS)/bad_fingerprint_plant.log) && \
	  grep -qF "FAIL fingerprint row $$row " $(CHECKS)/bad_fingerprint.log && \
	  grep -qF "FAIL fingerprint instance $$instance: " $(CHECKS)/bad_fingerprint.log
	grep -q '^FAIL fingerprint: 1 of [0-9]* rows and 0 instances outside rows differ' $(CHECKS)/bad_fingerprint.log
	@echo "check-fingerprint-case: the moved tap cell was found"

# A spare NAND2 without dont_touch and with an open input must fail the spare list.
.PHONY: check-spare-list-case
check-spare-list-case:
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/6_final.odb CASE_DB=$(CHECKS)/bad_spare_list.odb $(ODB_SCRIPT) tests/cases/bad_spare_list.tcl \
	  > $(CHECKS)/bad_spare_list_plant.log 2>&1
	! SPARE_DB=$(CHECKS)/bad_spare_list.odb SPARE_MAP=$(SPARE_MAP) SPARE_LIST=$(CHECKS)/bad_spare_list.txt $(ODB_SCRIPT) scripts/spare_list.tcl \
	  > $(CHECKS)/bad_spare_list.log 2>&1
	cat $(CHECKS)/bad_spare_list_plant.log $(CHECKS)/bad_spare_list.log
	read -r _ instance pin < <(grep '^planted ' $(CHECKS)/bad_spare_list_plant.log) && \
	  grep -qF "FAIL spares $$instance is not dont_touch" $(CHECKS)/bad_spare_list.log && \
	  grep -qF "FAIL spares $$instance/$$pin is on no net" $(CHECKS)/bad_spare_list.log
	@echo "check-spare-list-case: the planted faults were found"

# A metal ECO's level names the mapping of the spares that it uses, and the spare list and the
# floorplan check then accept exactly the mapping's spares and pins. Left empty, both behave as
# release 2.0's.
SPARE_MAP ?=

# A tied spare input that the mapping does not list, moved onto one of the mapping's signal nets,
# must fail the spare list and the floorplan check on that pin alone. The spare list must pass the
# database without it; signoff-level runs the floorplan check on that database.
.PHONY: check-spare-use-case
check-spare-use-case:
	@test -f "$(SPARE_MAP)" || { echo "check-spare-use-case: SPARE_MAP must name the ECO's mapping"; exit 1; }
	mkdir -p $(CHECKS)
	CHECK_DB=$(RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) CASE_DB=$(CHECKS)/bad_spare_use.odb $(ODB_SCRIPT) tests/cases/bad_spare_use.tcl \
	  > $(CHECKS)/bad_spare_use_plant.log 2>&1
	SPARE_DB=$(RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) SPARE_LIST=$(CHECKS)/spare_use.txt $(ODB_SCRIPT) scripts/spare_list.tcl \
	  > $(CHECKS)/spare_use.log 2>&1
	! SPARE_DB=$(CHECKS)/bad_spare_use.odb SPARE_MAP=$(SPARE_MAP) SPARE_LIST=$(CHECKS)/bad_spare_use.txt $(ODB_SCRIPT) scripts/spare_list.tcl \
	  > $(CHECKS)/bad_spare_use.log 2>&1
	! CHECK_DB=$(CHECKS)/bad_spare_use.odb CHECK_SPARE_MAP=$(SPARE_MAP) CHECK_LEGAL=1 CHECK_CHAINS=required \
	  $(call ORFS_RUN,scripts/check_floorplan.tcl,_spare_use_case) > $(CHECKS)/bad_spare_use_floorplan.log 2>&1
	cat $(CHECKS)/bad_spare_use_plant.log $(CHECKS)/spare_use.log $(CHECKS)/bad_spare_use.log
	grep '^FAIL \|^check_floorplan: ' $(CHECKS)/bad_spare_use_floorplan.log
	read -r _ instance pin net < <(grep '^planted ' $(CHECKS)/bad_spare_use_plant.log) && \
	  grep -qF "FAIL spares $$instance/$$pin is on net $$net, not on " $(CHECKS)/bad_spare_use.log && \
	  grep -qF "FAIL spares $$instance/$$pin is on net $$net, not on " $(CHECKS)/bad_spare_use_floorplan.log
	grep -q '^FAIL spares: 1 faults in ' $(CHECKS)/bad_spare_use.log
	grep -q '^check_floorplan: 1 failures$$' $(CHECKS)/bad_spare_use_floorplan.log
	@echo "check-spare-use-case: the planted spare input was found"

# The masks that a metal ECO changed, from every layer of its GDS against the base release's.
# Only metal and via layers from M1 up may differ; no base layer, placed instance or cell
# definition may.
GDS_BASE ?=
.PHONY: compare-gds compare-gds-case
compare-gds:
	@test -f "$(GDS_BASE)" || { echo "compare-gds: GDS_BASE must name the base release's GDS"; exit 1; }
	mkdir -p $(VIEW_WORK)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/compare_gds_layers.py $(GDS_BASE) $(RESULTS)/6_final.gds $(VIEW_WORK)/compare_gds.txt \
	  | tee $(VIEW_WORK)/compare_gds.log

# A 1 um Active box in the top cell and a logic instance moved by one site, each in a copy of the
# GDS, must fail the comparison, which names the layer and the instance. The copies take 70 MB
# each, so they are removed.
compare-gds-case:
	mkdir -p $(CHECKS)
	python3 tests/cases/bad_gds_base.py $(RESULTS)/6_final.gds $(CHECKS)/bad_gds_shape.gds $(CHECKS)/bad_gds_instance.gds \
	  > $(CHECKS)/bad_gds_base_plant.log 2>&1
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/compare_gds_layers.py $(RESULTS)/6_final.gds $(CHECKS)/bad_gds_shape.gds \
	  $(CHECKS)/bad_gds_shape.txt > $(CHECKS)/bad_gds_shape.log 2>&1
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/compare_gds_layers.py $(RESULTS)/6_final.gds $(CHECKS)/bad_gds_instance.gds \
	  $(CHECKS)/bad_gds_instance.txt > $(CHECKS)/bad_gds_instance.log 2>&1
	rm -f $(CHECKS)/bad_gds_shape.gds $(CHECKS)/bad_gds_instance.gds
	cat $(CHECKS)/bad_gds_base_plant.log $(CHECKS)/bad_gds_shape.log $(CHECKS)/bad_gds_instance.log
	read -r _ _ layer _ < <(grep '^planted layer ' $(CHECKS)/bad_gds_base_plant.log) && \
	  grep -q "^FAIL layer $$layer .* (below M1): differing shapes 1$$" $(CHECKS)/bad_gds_shape.log
	grep -q '^compare_gds_layers: FAIL, 1 faults; ' $(CHECKS)/bad_gds_shape.log
	read -r _ _ instance _ < <(grep '^planted instance ' $(CHECKS)/bad_gds_base_plant.log) && \
	  grep -qF "FAIL instance $$instance moved: " $(CHECKS)/bad_gds_instance.log
	@echo "compare-gds-case: the planted shape and the moved instance were found"

clean:
	rm -rf $(BUILD)

# checks of every landing: model, cases, bench, coverage, mutants, four-state run, flow to global placement, early sign-off
ci:
	scripts/ci.sh
