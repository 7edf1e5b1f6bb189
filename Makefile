# Rename unit build

DESIGN ?= rename_unit
THREADS ?= 8
# Detailed routing may take more threads than the other stages
ROUTE_THREADS ?= $(THREADS)
NUM_TAGS ?= 128

BUILD := build
TECH_BUILD := $(BUILD)/tech
FLOW_BUILD ?= $(BUILD)/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export TMPDIR := /tmp
export THREADS NUM_TAGS FLOW_BUILD RTL_FILES
export TECH_SETUP := $(TECH_BUILD)/asap7.tcl
export DESIGN_CONFIG := flow/$(DESIGN)/setup.tcl

OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys -q -l
LIB := flow/lib
BLOCK := flow/$(DESIGN)
SDC := constraints/$(DESIGN)_flow.sdc constraints/$(DESIGN)_func.sdc

# Print the sections of the block settings that a stage reads
settings = awk -v want='$(1)' '/^\# [A-Z][a-z]*( [a-z]+)?$$/{keep = index(want, substr($$0, 3)) > 0} keep' $(DESIGN_CONFIG)

# Stage inputs
TECH_INPUTS := flow/tech/asap7.tcl $(wildcard flow/tech/asap7_rc_fit.tcl)
# Synthesis takes from design.json only its list of RTL files, which the stamp
# holds, so that a change of the bench settings does not rebuild the layout.
SYNTH_INPUTS := $(LIB)/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(LIB)/flow.tcl $(LIB)/floorplan.tcl $(LIB)/sites.tcl $(LIB)/power_grid.tcl $(LIB)/scan.tcl $(BLOCK)/floorplan.tcl
GLOBAL_PLACE_INPUTS := $(LIB)/flow.tcl $(LIB)/global_place.tcl $(LIB)/scan.tcl $(LIB)/sites.tcl $(LIB)/spares.tcl $(SDC)
REPAIR_INPUTS := $(LIB)/flow.tcl $(LIB)/repair.tcl $(LIB)/repair_nets.tcl $(LIB)/report.tcl $(SDC)
DETAIL_PLACE_INPUTS := $(LIB)/flow.tcl $(LIB)/detail_place.tcl $(LIB)/repair_nets.tcl $(LIB)/report.tcl $(LIB)/endpoints.tcl $(SDC)
CTS_INPUTS := $(LIB)/flow.tcl $(LIB)/cts.tcl $(LIB)/repair_nets.tcl $(LIB)/clock.tcl $(LIB)/scan_leaves.tcl $(LIB)/report.tcl $(LIB)/endpoints.tcl $(BLOCK)/clock.tcl $(SDC)
GLOBAL_ROUTE_INPUTS := $(LIB)/flow.tcl $(LIB)/global_route.tcl $(LIB)/repair_nets.tcl $(LIB)/report.tcl $(SDC)
DETAIL_ROUTE_INPUTS := $(LIB)/flow.tcl $(LIB)/detail_route.tcl
ECO_INPUTS := $(LIB)/flow.tcl $(LIB)/eco.tcl $(LIB)/eco_edit.tcl $(LIB)/repair_nets.tcl $(LIB)/extract.tcl $(LIB)/report.tcl $(BLOCK)/eco.tcl $(SDC)
FINAL_INPUTS := $(LIB)/flow.tcl $(LIB)/final.tcl $(LIB)/report.tcl $(LIB)/endpoints.tcl $(LIB)/stream.py $(SDC)

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

.PHONY: all tech synth floorplan global_place repair place cts global_route route eco final ci-flow check-floorplan check-floorplan-fails ir picture cut-crossings cell-growth cell-density cell-density-fails spare-report spare-report-fails clean-flow FORCE
all: views

# Content stamps
# A stage's stamp is rewritten only when the hash of its inputs changes, so a
# stage reruns on a change of content and never on a change of date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; cat $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(@F) changed"; fi
endef

$(TECH_BUILD)/tech.hash: FORCE
	$(call stamp,$(TECH_INPUTS))

$(FLOW_BUILD)/synth.hash: $(TECH_BUILD)/tech.hash FORCE
	$(call stamp,$(TECH_BUILD)/tech.hash $(SYNTH_INPUTS),NUM_TAGS=$(NUM_TAGS) RTL_FILES=$(RTL_FILES) $$($(call settings,Design Synthesis)))

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash FORCE
	$(call stamp,$(FLOW_BUILD)/synth.hash $(FLOORPLAN_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Floorplan Power grid Scan)))

$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/floorplan.hash FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan.hash $(GLOBAL_PLACE_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Scan Placement Spares)))

$(FLOW_BUILD)/repair.hash: $(FLOW_BUILD)/global_place.hash FORCE
	$(call stamp,$(FLOW_BUILD)/global_place.hash $(REPAIR_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Placement Repair Reports)))

$(FLOW_BUILD)/detail_place.hash: $(FLOW_BUILD)/repair.hash FORCE
	$(call stamp,$(FLOW_BUILD)/repair.hash $(DETAIL_PLACE_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Placement Repair Reports)))

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/detail_place.hash FORCE
	$(call stamp,$(FLOW_BUILD)/detail_place.hash $(CTS_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Placement Repair Clock tree Reports)))

$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/cts.hash FORCE
	$(call stamp,$(FLOW_BUILD)/cts.hash $(GLOBAL_ROUTE_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Placement Repair Clock tree Reports)))

$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/global_route.hash FORCE
	$(call stamp,$(FLOW_BUILD)/global_route.hash $(DETAIL_ROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS) $$($(call settings,Design Detailed route)))

$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/detail_route.hash FORCE
	$(call stamp,$(FLOW_BUILD)/detail_route.hash $(ECO_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Placement Repair Clock tree Eco Reports)))

$(FLOW_BUILD)/final.hash: $(FLOW_BUILD)/eco.hash FORCE
	$(call stamp,$(FLOW_BUILD)/eco.hash $(FINAL_INPUTS),THREADS=$(THREADS) $$($(call settings,Design Placement Clock tree Reports)))

# Technology
tech: $(TECH_BUILD)/asap7.tcl
$(TECH_BUILD)/asap7.tcl: $(TECH_BUILD)/tech.hash
	tclsh flow/tech/asap7.tcl $(TECH_BUILD)

# Synthesis
synth: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash $(TECH_BUILD)/asap7.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	$(YOSYS) $(FLOW_BUILD)/logs/synth.log -c $(LIB)/synth.tcl
	@tail -n 40 $(FLOW_BUILD)/reports/synth_stat.txt

# Floorplan, power grid, taps and scan flops
floorplan: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/synth.v
	$(OPENROAD) -log $(FLOW_BUILD)/logs/floorplan.log $(LIB)/floorplan.tcl

# Global placement and scan stitching
global_place: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.hash $(FLOW_BUILD)/floorplan.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/global_place.log $(LIB)/global_place.tcl

# Electrical and timing repair
repair: $(FLOW_BUILD)/repair.odb
$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/repair.hash $(FLOW_BUILD)/global_place.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/repair.log $(LIB)/repair.tcl

# Detailed placement
place: $(FLOW_BUILD)/placed.odb
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/detail_place.hash $(FLOW_BUILD)/repair.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/detail_place.log $(LIB)/detail_place.tcl

# Clock tree, hold repair and the macro clock advance
cts: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/placed.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/cts.log $(LIB)/cts.tcl

# Global route and repair on its parasitics
global_route: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.hash $(FLOW_BUILD)/cts.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/global_route.log $(LIB)/global_route.tcl

# Detailed route
route: $(FLOW_BUILD)/routed.odb
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/detail_route.hash $(FLOW_BUILD)/global_route.odb
	THREADS=$(ROUTE_THREADS) openroad -no_init -exit -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/detail_route.log $(LIB)/detail_route.tcl

# Repair on extracted parasitics and the block's edits
eco: $(FLOW_BUILD)/eco.odb
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash $(FLOW_BUILD)/routed.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/eco.log $(LIB)/eco.tcl

# Fill, extraction, final netlist and GDS
final: $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.hash $(FLOW_BUILD)/eco.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/final.log $(LIB)/final.tcl

# Hand-off views
# Each corner's timing model is written in a session of its own, so that no
# other corner's delays reach it. The typical model comes on top of the
# sign-off corners for the parent's estimates.
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := $(shell sed -n 's/^set design(corners) {\(.*\)}$$/\1/p' $(DESIGN_CONFIG)) tt
VIEW_MODES := func shift
VIEWS_INPUTS := $(LIB)/flow.tcl $(LIB)/views.tcl $(SDC) $(VIEW_MODES:%=constraints/$(DESIGN)_%.sdc)
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) \
    $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)

.PHONY: views views-check views-check-fails
views: $(VIEW_FILES)
	VIEW=collect CORNERS="$(VIEW_CORNERS)" MODES="$(VIEW_MODES)" \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/views_collect.log $(LIB)/views.tcl
	$(MAKE) --no-print-directory views-check

$(FLOW_BUILD)/views.hash: $(FLOW_BUILD)/final.hash FORCE
	$(call stamp,$(FLOW_BUILD)/final.hash $(VIEWS_INPUTS),$$($(call settings,Design Placement)))

# The flow mode's constraints are the ones the timing models are written under
$(VIEWS)/$(DESIGN)_%.sdc: $(FLOW_BUILD)/views.hash
	VIEW=sdc MODE=$* $(OPENROAD) -log $(FLOW_BUILD)/logs/views_$*_sdc.log $(LIB)/views.tcl

$(VIEWS)/$(DESIGN).lef: $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/final.odb
	VIEW=lef $(OPENROAD) -log $(FLOW_BUILD)/logs/views_lef.log $(LIB)/views.tcl

$(VIEWS)/$(DESIGN).v: $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/final.odb
	VIEW=netlist $(OPENROAD) -log $(FLOW_BUILD)/logs/views_netlist.log $(LIB)/views.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/final.odb $(VIEWS)/$(DESIGN)_flow.sdc
	VIEW=lib CORNER=$* $(OPENROAD) -log $(FLOW_BUILD)/logs/views_$*.log $(LIB)/views.tcl

# Read each view back with the tool that takes it
# Every check runs even when another fails.
views-check:
	@failed=""; \
	CHECK=abstract CORNERS="$(VIEW_CORNERS)" $(OPENROAD) -log $(FLOW_BUILD)/logs/views_check_abstract.log \
	    scripts/check_views.tcl || failed="$$failed abstract"; \
	for mode in $(VIEW_MODES); do \
	    CHECK=timing MODE=$$mode $(OPENROAD) -log $(FLOW_BUILD)/logs/views_check_$$mode.log \
	        scripts/check_views.tcl || failed="$$failed $$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: FAIL in$$failed"; exit 1; fi; \
	echo "views-check: every view was read back"

# The view check must reject a renamed abstract pin and a renamed SPEF net
VIEWS_BROKEN := $(FLOW_BUILD)/tests/views_broken
views-check-fails: $(VIEW_FILES)
	python3 tests/cases/views_broken.py $(VIEWS) $(VIEWS_BROKEN)/views $(DESIGN)
	! FLOW_BUILD=$(VIEWS_BROKEN) CHECK=abstract CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -log $(VIEWS_BROKEN)/check_abstract.log scripts/check_views.tcl
	grep -q "FAIL the abstract lacks 1 pins of the netlist: dec_valid$$" $(VIEWS_BROKEN)/check_abstract.log
	grep -q "FAIL the abstract has 1 pins that the netlist lacks: dec_valid_renamed$$" $(VIEWS_BROKEN)/check_abstract.log
	grep -q "FAIL parent with $(DESIGN) as a macro: link_design gave" $(VIEWS_BROKEN)/check_abstract.log
	! FLOW_BUILD=$(VIEWS_BROKEN) CHECK=timing MODE=func \
	    $(OPENROAD) -log $(VIEWS_BROKEN)/check_func.log scripts/check_views.tcl
	grep -q "FAIL parasitics $(DESIGN).spef: read_spef gave" $(VIEWS_BROKEN)/check_func.log
	grep -q "FAIL 1 drivers with loads have no parasitics" $(VIEWS_BROKEN)/check_func.log
	@echo "views-check-fails: the check rejected the renamed pin and the renamed net"

# Static IR drop before routing
ir: $(FLOW_BUILD)/cts.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/ir_drop.log $(LIB)/ir_drop.tcl

# Nets across vertical cuts of the global route, by layer and bus
# The router writes a congestion report only where it overflows.
cut-crossings: $(FLOW_BUILD)/global_route.odb
	ROUTE_DB=$(FLOW_BUILD)/global_route.odb OUTPUT_DIR=$(FLOW_BUILD)/reports/cuts \
	    $(if $(wildcard $(FLOW_BUILD)/reports/congestion.rpt),CONGESTION_REPORT=$(FLOW_BUILD)/reports/congestion.rpt) \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/cut_crossings.log scripts/cut_crossings.tcl

# Cells added from placement to global route, by type and unit
cell-growth: $(FLOW_BUILD)/global_route.odb
	GROWTH_STAGES="placed=$(FLOW_BUILD)/placed.odb cts=$(FLOW_BUILD)/cts.odb global_route=$(FLOW_BUILD)/global_route.odb" \
	    $(OPENROAD) -log $(FLOW_BUILD)/reports/cell_growth.rpt scripts/cell_growth.tcl

# Local cell area in 5 um windows by stage, with the retire stage's old hot spot
DENSITY_BOXES ?= {40 20 45 25}
cell-density: $(FLOW_BUILD)/global_route.odb
	DENSITY_STAGES="global_place=$(FLOW_BUILD)/global_place.odb repair=$(FLOW_BUILD)/repair.odb placed=$(FLOW_BUILD)/placed.odb cts=$(FLOW_BUILD)/cts.odb global_route=$(FLOW_BUILD)/global_route.odb" \
	    DENSITY_BOXES="$(DENSITY_BOXES)" $(OPENROAD) -log $(FLOW_BUILD)/reports/cell_density.rpt scripts/cell_density.tcl

# The density map must stop on a stage without a database
cell-density-fails:
	@mkdir -p $(FLOW_BUILD)/tests
	! DENSITY_STAGES="missing=$(FLOW_BUILD)/tests/no_such.odb" $(OPENROAD) -log $(FLOW_BUILD)/tests/cell_density.log scripts/cell_density.tcl
	grep -q "cell density: FAIL no database" $(FLOW_BUILD)/tests/cell_density.log
	@echo "cell-density-fails: the map rejected a missing database"

# Spare cells of the final database, by cluster
spare-report: $(FLOW_BUILD)/final.odb
	SPARE_ODB=$(FLOW_BUILD)/final.odb $(OPENROAD) -log $(FLOW_BUILD)/reports/spare_report.rpt scripts/spare_report.tcl

# The spare report must reject a spare gate taken off its tie net
spare-report-fails: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_BUILD)/tests
	CHECK_GOOD_ODB=$(FLOW_BUILD)/final.odb CHECK_BAD_ODB=$(FLOW_BUILD)/tests/spare_untied.odb \
	    $(OPENROAD) tests/cases/spare_untied.tcl
	! SPARE_ODB=$(FLOW_BUILD)/tests/spare_untied.odb $(OPENROAD) -log $(FLOW_BUILD)/tests/spare_report.log scripts/spare_report.tcl
	grep -q "FAIL spare_c00_nand2_0/A is not on its tie net" $(FLOW_BUILD)/tests/spare_report.log
	@echo "spare-report-fails: the report rejected the untied spare"

# Picture of a stage (STAGE=placed by default)
STAGE ?= placed
picture: $(FLOW_BUILD)/$(STAGE).odb
	PICTURE_STAGE=$(STAGE) $(OPENROAD) $(LIB)/picture.tcl

# Continuous integration through global placement
ci-flow: $(FLOW_BUILD)/global_place.odb
	CHECK_SDC=constraints/$(DESIGN)_flow.sdc CHECK_ENDPOINTS=1 \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/ci_checks_flow.log $(LIB)/ci_checks.tcl
	CHECK_SDC=constraints/$(DESIGN)_func.sdc CHECK_ENDPOINTS=1 \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/ci_checks_func.log $(LIB)/ci_checks.tcl
	CHECK_SDC=constraints/$(DESIGN)_shift.sdc CHECK_ENDPOINTS=0 \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/ci_checks_shift.log $(LIB)/ci_checks.tcl
	signoff run signoff/$(DESIGN).toml --early $(FLOW_BUILD)/global_place.odb
	$(MAKE) check-floorplan

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/global_place.odb
	CHECK_ODB=$(FLOW_BUILD)/global_place.odb CHECK_ROUTING=$(TECH_BUILD)/routing.tcl \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The floorplan check must reject a broken floorplan and a broken layer setting
check-floorplan-fails: $(FLOW_BUILD)/global_place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	CHECK_GOOD_ODB=$(FLOW_BUILD)/global_place.odb CHECK_BAD_ODB=$(FLOW_BUILD)/tests/broken.odb \
	    $(OPENROAD) tests/cases/floorplan_broken.tcl
	! CHECK_ODB=$(FLOW_BUILD)/tests/broken.odb CHECK_ROUTING=tests/cases/routing_m9.tcl \
	    $(OPENROAD) -log $(FLOW_BUILD)/tests/check_floorplan.log scripts/check_floorplan.tcl
	grep -q "bank 1 orientations R0 and R0" $(FLOW_BUILD)/tests/check_floorplan.log
	grep -q "pin dec_valid on the south edge" $(FLOW_BUILD)/tests/check_floorplan.log
	grep -q "signal layers M2 to M9" $(FLOW_BUILD)/tests/check_floorplan.log
	grep -q "scan flops are on no chain" $(FLOW_BUILD)/tests/check_floorplan.log
	grep -q "routed on M8, a power-only layer" $(FLOW_BUILD)/tests/check_floorplan.log
	@echo "check-floorplan-fails: the check rejected every broken rule"

clean-flow:
	rm -rf $(FLOW_BUILD) $(TECH_BUILD)

FORCE:

# Verification
SIGNOFF := signoff run signoff/$(DESIGN).toml

.PHONY: ci bench mutants coverage model lint signoff checks-fail-all
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/signoff/coverage

lint:
	verilator --lint-only -Wall --top-module $(DESIGN) rtl/lint.vlt \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    -Wno-SPECIFYIGN $(RTL_FILES) sim/fakeregfile_64x64.sv

# Equivalence of the sliced map with the frozen map of commit 7443591
EQUIV_BUILD := $(BUILD)/equiv_map
EQUIV_TAGS ?= 128 160
EQUIV_FAULTS := reset-id write-select gate-reset
.PHONY: equiv-map equiv-map-fails

equiv-map:
	@mkdir -p $(EQUIV_BUILD)
	for tags in $(EQUIV_TAGS); do \
	    NUM_TAGS=$$tags EQUIV_BUILD=$(EQUIV_BUILD)/$$tags \
	        timeout 1200 $(YOSYS) $(EQUIV_BUILD)/equiv_$$tags.log -c scripts/equiv_register_map.tcl || exit 1; \
	done

# The proof must reject a wrong reset value, a wrong write select and a gate closed in reset
equiv-map-fails:
	@mkdir -p $(EQUIV_BUILD)
	for fault in $(EQUIV_FAULTS); do \
	    python3 tests/cases/equiv_map_broken.py $$fault $(EQUIV_BUILD)/broken_$$fault || exit 1; \
	    if NUM_TAGS=128 EQUIV_RTL=$(EQUIV_BUILD)/broken_$$fault EQUIV_BUILD=$(EQUIV_BUILD)/broken_$$fault \
	        timeout 1200 $(YOSYS) $(EQUIV_BUILD)/broken_$$fault.log -c scripts/equiv_register_map.tcl \
	        > $(EQUIV_BUILD)/broken_$$fault.out; then exit 1; fi; \
	done
	grep -q "FAIL NUM_TAGS 128 .* unproven gen_entry\[16\]\.register_id" $(EQUIV_BUILD)/broken_reset-id.out
	grep -q "FAIL NUM_TAGS 128 .* unproven gen_entry\[32\]\.valid" $(EQUIV_BUILD)/broken_write-select.out
	grep -q "FAIL NUM_TAGS 128 .* unproven gen_entry\[48\]\.valid" $(EQUIV_BUILD)/broken_gate-reset.out
	@echo "equiv-map-fails: the proof rejected every broken map"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Scan shift through every chain of a netlist
SCAN_BUILD := $(BUILD)/scan_check
NETLIST ?= $(FLOW_BUILD)/final.v
.PHONY: scan-shift scan-shift-fails xcheck xcheck-fails

scan-shift: $(FLOW_BUILD)/final.odb
	NETLIST=$(NETLIST) python3 scripts/scan_shift.py

$(SCAN_BUILD)/placed.v: $(FLOW_BUILD)/placed.odb scripts/scan_shift_netlist.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$< SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift_netlist.tcl

# The scan check must reject a broken chain and a flop that does not shift
scan-shift-fails: $(SCAN_BUILD)/placed.v
	python3 tests/cases/scan_broken.py si-swap $< $(SCAN_BUILD)/broken_si-swap.v
	! NETLIST=$(SCAN_BUILD)/broken_si-swap.v python3 scripts/scan_shift.py > $(SCAN_BUILD)/broken_si-swap.log
	grep -q "ends at scan_out" $(SCAN_BUILD)/broken_si-swap.log
	python3 tests/cases/scan_broken.py si-constant $< $(SCAN_BUILD)/broken_si-constant.v
	! NETLIST=$(SCAN_BUILD)/broken_si-constant.v python3 scripts/scan_shift.py > $(SCAN_BUILD)/broken_si-constant.log
	grep -q "leads to nothing" $(SCAN_BUILD)/broken_si-constant.log
	python3 tests/cases/scan_broken.py se-constant $< $(SCAN_BUILD)/broken_se-constant.v
	! NETLIST=$(SCAN_BUILD)/broken_se-constant.v python3 scripts/scan_shift.py > $(SCAN_BUILD)/broken_se-constant.log
	grep -q "of 8 chains fail" $(SCAN_BUILD)/broken_se-constant.log
	@echo "scan-shift-fails: the check rejected every broken netlist"

# Four-state reset run of the RTL
xcheck:
	python3 scripts/xcheck.py

# The four-state run must reject a gate closed in reset, a lost reset and an initial value
xcheck-fails:
	@mkdir -p $(SCAN_BUILD)
	for fault in map-gate counter-gate lost-reset initial-value; do \
	    python3 tests/cases/xcheck_broken.py $$fault $(SCAN_BUILD)/xcheck_$$fault || exit 1; \
	    if XCHECK_RTL=$(SCAN_BUILD)/xcheck_$$fault python3 scripts/xcheck.py > $(SCAN_BUILD)/xcheck_$$fault.log; then exit 1; fi; \
	done
	grep -q "replays a committed tag of the reset state" $(SCAN_BUILD)/xcheck_map-gate.log
	grep -q "FAIL axi_rdata is" $(SCAN_BUILD)/xcheck_counter-gate.log
	grep -q "FAIL axi_bvalid is" $(SCAN_BUILD)/xcheck_lost-reset.log
	grep -q "declaration with a value" $(SCAN_BUILD)/xcheck_initial-value.log
	@echo "xcheck-fails: the check rejected every broken copy"

# Vt share, outline and stage margins of the final database
.PHONY: check-vt check-outline check-margins check-parasitics fit-rc checks-fail
check-vt: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/vt_share.log scripts/vt_share.tcl

check-outline: $(FLOW_BUILD)/final.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/outline.log scripts/outline.tcl

check-margins: $(FLOW_BUILD)/final.odb
	tclsh scripts/stage_margins.tcl $(FLOW_BUILD)/reports

# Parasitic correlation on the routed database
check-parasitics: $(FLOW_BUILD)/routed.odb
	$(OPENROAD) -log $(FLOW_BUILD)/logs/parasitics.log scripts/parasitics.tcl

# Unit RC fit to extraction
# The correlation check writes its net table before it judges, so a failed
# check still feeds the fit.
fit-rc: $(FLOW_BUILD)/routed.odb
	-$(OPENROAD) -log $(FLOW_BUILD)/logs/parasitics.log scripts/parasitics.tcl
	tclsh scripts/fit_rc.tcl $(FLOW_BUILD)/parasitics/nets.txt flow/tech/asap7_rc_fit.tcl $(FIT_RUN)

# The project's physical checks must reject their bad inputs
checks-fail: $(FLOW_BUILD)/routed.odb
	@mkdir -p $(FLOW_BUILD)/tests
	CHECK_GOOD_ODB=$(FLOW_BUILD)/placed.odb CHECK_BAD_ODB=$(FLOW_BUILD)/tests/vt_share_slvt.odb \
	    $(OPENROAD) tests/cases/vt_share_slvt.tcl
	! CHECK_ODB=$(FLOW_BUILD)/tests/vt_share_slvt.odb \
	    $(OPENROAD) -log $(FLOW_BUILD)/tests/vt_share.log scripts/vt_share.tcl
	grep -q "FAIL SLVT" $(FLOW_BUILD)/tests/vt_share.log
	CHECK_GOOD_ODB=$(FLOW_BUILD)/placed.odb CHECK_BAD_ODB=$(FLOW_BUILD)/tests/outline_square.odb \
	    $(OPENROAD) tests/cases/outline_square.tcl
	! CHECK_ODB=$(FLOW_BUILD)/tests/outline_square.odb \
	    $(OPENROAD) -log $(FLOW_BUILD)/tests/outline.log scripts/outline.tcl
	grep -q "from a quarter of the width" $(FLOW_BUILD)/tests/outline.log
	grep -q "FAIL starting utilization" $(FLOW_BUILD)/tests/outline.log
	! tclsh scripts/stage_margins.tcl tests/cases/stage_margins > $(FLOW_BUILD)/tests/stage_margins.log
	grep -q "release_reg.*placed 210.0 ps, cts 150.0 ps, final -6.5 ps" $(FLOW_BUILD)/tests/stage_margins.log
	grep -q "ren_uop_valid.3. placed 300.0 ps, cts 200.0 ps, untimed" $(FLOW_BUILD)/tests/stage_margins.log
	CHECK_GOOD_RC=$(TECH_BUILD)/rc.tcl CHECK_BAD_RC=$(FLOW_BUILD)/tests/parasitics_rc.tcl \
	    tclsh tests/cases/parasitics_rc.tcl
	! FLOW_BUILD=$(FLOW_BUILD)/tests CHECK_ODB=$(FLOW_BUILD)/routed.odb CHECK_RC=$(FLOW_BUILD)/tests/parasitics_rc.tcl \
	    $(OPENROAD) -log $(FLOW_BUILD)/tests/parasitics.log scripts/parasitics.tcl
	grep -q "parasitics: M2-M3 .* FAIL" $(FLOW_BUILD)/tests/parasitics.log
	@echo "checks-fail: every check rejected its bad input"

# Whole sign-off
# The command runs beside the project's own checks, and RECORD=1 renews
# runs/signoff.csv with this run's figures. Every own check runs even
# when another fails, and a failure counts only where signoff/pending lists it
# under the check's name.
OWN_CHECKS := ir scan-shift xcheck check-vt check-outline check-margins check-parasitics
# Start of the ECO stage's frozen comparison, with the spare tie nets named as
# in the final database
$(FLOW_BUILD)/routed_named.odb: $(FLOW_BUILD)/routed.odb scripts/rename_spare_nets.tcl
	RENAME_IN=$< RENAME_OUT=$@ $(OPENROAD) -log $(FLOW_BUILD)/logs/rename_spare_nets.log scripts/rename_spare_nets.tcl

signoff: final views $(FLOW_BUILD)/routed_named.odb
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF) $(if $(RECORD),--record) --out $(BUILD)/signoff/$(DESIGN) > $(BUILD)/signoff/$(DESIGN).log 2>&1 & run=$$!; \
	failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	tail -n 2 $(BUILD)/signoff/$(DESIGN).log; \
	for check in $$failed; do \
	    if grep -q "^$$check " signoff/pending; then echo "signoff: $$check failed, listed in signoff/pending"; \
	    else echo "signoff: $$check FAILED"; unlisted=1; fi; \
	done; \
	test -z "$$unlisted"

# Every check of the project's own must reject its bad inputs
checks-fail-all: scan-shift-fails xcheck-fails checks-fail check-floorplan-fails equiv-map-fails views-check-fails

# Continuous integration
ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci
	$(MAKE) xcheck
	$(MAKE) xcheck-fails
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-fails
	@echo "ci: 6 passed, 0 failed"

# Spare-cell ECO
# A metal-only change on a final database with spare cells: a spare inverter
# pair goes between the driver of one net and one of its loads, and only the
# changed nets are rerouted (scripts/spare_eco.tcl). The targets read the
# final database as it stands and never make it, since the flow's stamps would
# otherwise rebuild every stage behind it. SPARE_ECO_ODB names another base
# (its SPEF lies beside it), SPARE_ECO_BUILD the folder of the result.
SPARE_ECO_ODB ?= $(FLOW_BUILD)/final.odb
SPARE_ECO_BUILD ?= $(BUILD)/spare_eco
SPARE_DEV_BUILD ?= $(BUILD)/spare_eco_dev
SPARE_ECO_SIGNOFF := signoff run signoff/$(DESIGN)_spare_eco.toml -j $(THREADS)
.PHONY: spare-eco spare-eco-signoff spare-eco-base spare-eco-dev

spare-eco:
	@mkdir -p $(SPARE_ECO_BUILD)
	SPARE_ECO_ODB=$(SPARE_ECO_ODB) SPARE_ECO_OUT=$(SPARE_ECO_BUILD) \
	    $(OPENROAD) -log $(SPARE_ECO_BUILD)/spare_eco.log scripts/spare_eco.tcl

# The trial sign-off of the change (frozen against build/flow/final.odb)
spare-eco-signoff:
	$(SPARE_ECO_SIGNOFF) --out $(BUILD)/signoff/$(DESIGN)_spare_eco

# Development base: one cluster of spares put into the final database
# (tests/cases/spare_eco_base.tcl), then the ECO and the frozen, timing and
# layout groups of its sign-off on that base
spare-eco-base: $(SPARE_DEV_BUILD)/base/final.odb
$(SPARE_DEV_BUILD)/base/final.odb: tests/cases/spare_eco_base.tcl
	@mkdir -p $(@D)
	SPARE_BASE_OUT=$(@D) $(OPENROAD) -log $(@D)/spare_eco_base.log tests/cases/spare_eco_base.tcl

spare-eco-dev: $(SPARE_DEV_BUILD)/base/final.odb
	$(MAKE) --no-print-directory spare-eco SPARE_ECO_ODB=$< SPARE_ECO_BUILD=$(SPARE_DEV_BUILD)/eco
	$(SPARE_ECO_SIGNOFF) -D base=$(SPARE_DEV_BUILD)/base -D eco=$(SPARE_DEV_BUILD)/eco \
	    --only frozen,timing,layout --out $(BUILD)/signoff/spare_eco_dev
