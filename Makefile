SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 12
RUN ?= isu

# Release 2.1 is release 2.0's RTL and testbench (rtl/, tb/) with the patches of eco/2.1, which make applies
# to copies in build/src; the flow and sign-off read the copies (eco/2.1/isu.json)
DESIGN_JSON ?= eco/2.1/isu.json
SOURCE = build/src
PATCHES = eco/2.1

BUILD = build/$(RUN)
OPENROAD_PYTHON = openroad -no_splash -no_init -python
PLATFORM_DIR = build/platform/asap7_m7

design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))')
config_value = $(shell sed -n 's/^export $(1) *?*= *//p' flow/config.mk)
RTL_FILES = $(patsubst rtl/%,$(SOURCE)/rtl/%,$(wildcard rtl/*.sv))
TB_FILES = $(patsubst tb/%,$(SOURCE)/tb/%,$(wildcard tb/*.sv))
RTL_INCLUDES = $(call design_field,inc)

# DFFHQx4 has no scan twin; the platform overwrites DONT_USE_CELLS, so it goes on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# flow make in a build folder, on a list of RTL files; always one job, since two synthesis steps of the flow
# write one memory file and fail when make -j runs them side by side
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PLATFORM_DIR=$(CURDIR)/$(PLATFORM_DIR) \
	WORK_HOME=$(CURDIR)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(1) \
	LOG_DIR=$(CURDIR)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(1)/reports \
	OBJECTS_DIR=$(CURDIR)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(2))" \
	VERILOG_INCLUDE_DIRS="$(addprefix $(CURDIR)/,$(RTL_INCLUDES))" \
	SDC_FILE=$(CURDIR)/constraints/isu.sdc

ORFS = $(call orfs,$(BUILD),$(RTL_FILES))

.PHONY: source platform synth floorplan pdn place cts route eco final views endpoints check scan signoff sram_views clean model bench test

# stage inputs are compared by content, so a fresh checkout redoes only the stages whose inputs changed
STAMPS = $(BUILD)/stamps
PLATFORM_INPUTS = scripts/make_platform.py
SOURCE_RTL_INPUTS = $(wildcard rtl/*.sv) $(PATCHES)/rtl.patch
SOURCE_TB_INPUTS = $(wildcard tb/*.sv) $(PATCHES)/tb.patch
SYNTH_INPUTS = scripts/make_platform.py flow/config.mk $(DESIGN_JSON) $(SOURCE_RTL_INPUTS) scripts/report_synth.py
FLOORPLAN_INPUTS = constraints/isu.sdc flow/open.tcl flow/pins.tcl flow/floorplan.tcl $(wildcard flow/flop_swap.tcl)
PDN_INPUTS = flow/open.tcl flow/pdn.tcl
PLACE_INPUTS = flow/open.tcl flow/place.tcl flow/spares.tcl flow/released_pins.tcl
REPORT_INPUTS = flow/report_place.tcl scripts/check_floorplan.py flow/config.mk
CTS_INPUTS = flow/open.tcl flow/cts.tcl flow/clock_balance.tcl flow/scan.tcl scripts/scan_links.tcl scripts/clock_report.tcl scripts/hold_buffers.tcl scripts/clock_trace.tcl constraints/isu.sdc
ROUTE_INPUTS = flow/open.tcl flow/route.tcl constraints/isu.sdc
ECO_INPUTS = flow/open.tcl flow/eco.tcl flow/hold_swap.tcl scripts/apply_swaps.py constraints/isu.sdc
FINAL_INPUTS = flow/open.tcl flow/finish.tcl scripts/clock_report.tcl scripts/check_stack.py constraints/isu.sdc
STAGES = PLATFORM SYNTH FLOORPLAN PDN PLACE REPORT CTS ROUTE ECO FINAL
$(foreach stage,$(STAGES),$(shell $(PYTHON) scripts/stamp.py $(STAMPS)/$(stage).sha $($(stage)_INPUTS)))
$(foreach copy,RTL TB,$(shell $(PYTHON) scripts/stamp.py $(SOURCE)/stamps/$(copy).sha $(SOURCE_$(copy)_INPUTS)))

# the patched copies, each remade from the released files and its patch
source: $(SOURCE)/rtl/patched $(SOURCE)/tb/patched

define patched_copy
	rm -rf $(SOURCE)/$(1)
	mkdir -p $(SOURCE)
	cp -r $(1) $(SOURCE)/
	patch -d $(SOURCE) -p1 --no-backup-if-mismatch < $(PATCHES)/$(1).patch
	touch $(SOURCE)/$(1)/patched
endef

$(SOURCE)/rtl/patched: $(SOURCE)/stamps/RTL.sha
	$(call patched_copy,rtl)

$(SOURCE)/tb/patched: $(SOURCE)/stamps/TB.sha
	$(call patched_copy,tb)

$(RTL_FILES): $(SOURCE)/rtl/patched
$(TB_FILES): $(SOURCE)/tb/patched

platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(STAMPS)/PLATFORM.sha
	$(PYTHON) scripts/make_platform.py --out $(PLATFORM_DIR)

synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(PLATFORM_DIR)/config.mk $(SOURCE)/rtl/patched $(STAMPS)/SYNTH.sha
	rm -f $(BUILD)/1_*
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v
	$(PYTHON) scripts/report_synth.py $(BUILD)/1_synth.v | tee $(BUILD)/reports/synth_cells.txt

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(STAMPS)/FLOORPLAN.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/PDN.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

place: $(BUILD)/4_place.odb $(BUILD)/reports/4_place.rpt

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(STAMPS)/PLACE.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place.tcl RUN_LOG_NAME_STEM=4_place

$(BUILD)/reports/4_place.rpt: $(BUILD)/4_place.odb $(STAMPS)/REPORT.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=4_report
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(BUILD)/4_place.odb

check: $(BUILD)/4_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(BUILD)/4_place.odb

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(STAMPS)/CTS.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=5_cts

route: $(BUILD)/6_route.odb

$(BUILD)/6_route.odb: $(BUILD)/5_cts.odb $(STAMPS)/ROUTE.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route.tcl RUN_LOG_NAME_STEM=6_route

# repair on extracted parasitics by threshold-voltage swaps, then slower launching registers where hold is
# still short
eco: $(BUILD)/6_eco.odb

$(BUILD)/6_eco.odb: $(BUILD)/6_route.odb $(STAMPS)/ECO.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(OPENROAD_PYTHON) scripts/apply_swaps.py --odb $(BUILD)/6_route.odb --swaps $(BUILD)/6_eco_swaps.txt \
		--out $(BUILD)/6_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_swap.tcl RUN_LOG_NAME_STEM=6_hold_swap
	$(OPENROAD_PYTHON) scripts/apply_swaps.py --odb $(BUILD)/6_eco.odb --swaps $(BUILD)/6_hold_swaps.txt \
		--out $(BUILD)/6_eco.odb

PYTHON_EXE ?= python3

final: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_eco.odb $(STAMPS)/FINAL.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/finish.tcl RUN_LOG_NAME_STEM=6_final
	$(ORFS) do-gds GDS_ALLOW_EMPTY="fake.*"
	$(PYTHON_EXE) scripts/check_stack.py $@

# hand-off views from the final database, each in a session of its own: at each corner the flat block's own
# timing first (port slacks and the input transitions of its drivers), then the timing model at those
# transitions, then the model read back under a top level and compared with the flat block; the abstract and
# the shift constraints come from the slow session, and the abstract is checked against the database
VIEWS_INPUTS = flow/open.tcl flow/views.tcl scripts/check_lef.py scripts/readback.tcl scripts/readback_compare.py \
	tests/cases/isu_top.v tests/cases/isu_top.sdc constraints/isu.sdc

views: $(BUILD)/views/isu.lef $(BUILD)/readback/compare.pass

# recipe of the views: build folder, flow make
define views_recipe
	rm -rf $(1)/views $(1)/readback
	for corner in slow fast; do \
		SIGNOFF_MODE=func $(2) run RUN_SCRIPT=$(CURDIR)/scripts/readback.tcl \
			RUN_LOG_NAME_STEM=8_readback_flat_$$corner VIEW_CORNER=$$corner READBACK=flat || exit 1; \
		SIGNOFF_MODE=func $(2) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner VIEW_CORNER=$$corner || exit 1; \
		SIGNOFF_MODE=func $(2) run RUN_SCRIPT=$(CURDIR)/scripts/readback.tcl \
			RUN_LOG_NAME_STEM=8_readback_model_$$corner VIEW_CORNER=$$corner READBACK=model || exit 1; \
	done
	SIGNOFF_MODE=shift $(2) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift VIEW_CORNER=slow
	cp $(1)/6_final.gds $(1)/views/isu.gds
	cp $(1)/6_final.v $(1)/views/isu.v
	cp $(1)/6_final.spef $(1)/views/isu.spef
	cp scripts/make_platform.py $(1)/views/make_platform.py
	$(OPENROAD_PYTHON) scripts/check_lef.py --odb $(1)/6_final.odb --lef $(1)/views/isu.lef
endef

# the models read back under a top level against the flat block; a miss fails make views but keeps the
# views, which sign-off's own checks read (run clean-7 lost its abstract to a 0.6 ps miss here)
$(BUILD)/readback/compare.pass: $(BUILD)/views/isu.lef scripts/readback_compare.py
	rm -f $@
	status=0; \
	for corner in slow fast; do \
		$(PYTHON) scripts/readback_compare.py --flat $(BUILD)/readback/flat_$$corner.txt \
			--model $(BUILD)/readback/model_$$corner.txt | tee $(BUILD)/readback/compare_$$corner.txt || status=1; \
	done; \
	if [ $$status -eq 0 ]; then touch $@; fi; \
	exit $$status

$(BUILD)/views/isu.lef: $(BUILD)/6_final.gds $(VIEWS_INPUTS)
	$(call views_recipe,$(BUILD),$(ORFS))


# scan shift through every chain of the netlist with its clock tree, where the chains are stitched
scan: $(BUILD)/5_cts.odb
	DATABASE=$(BUILD)/5_cts.odb NETLIST=$(BUILD)/5_cts.v openroad -no_splash -exit flow/write_netlist.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/5_cts.v --chains $(BUILD)/scan_chains.txt --work $(BUILD)/scan_shift

# SRAM timing views for sign-off, without the generator's placeholder power
SRAM_VIEWS = $(foreach sram,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,build/views/sram/$(sram).lib)

# ten worst endpoints of the final design in each mode, and the hold buffers by class
ENDPOINT_REPORTS = $(foreach mode,func shift,$(BUILD)/reports/7_endpoints_$(mode).rpt)

endpoints: $(ENDPOINT_REPORTS)

$(BUILD)/reports/7_endpoints_%.rpt: $(BUILD)/6_final.gds flow/open.tcl flow/endpoints.tcl scripts/hold_buffers.tcl constraints/isu.sdc
	SIGNOFF_MODE=$* $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/endpoints.tcl RUN_LOG_NAME_STEM=7_endpoints_$*

# whole sign-off, recorded in runs/signoff.csv, beside the project's own
# checks on each final design; every step runs, any failure fails the target, and a pass is kept as a mark
# that only new inputs clear
SIGNOFF_INPUTS = $(SRAM_VIEWS) constraints/isu.sdc signoff/isu.limits.toml $(wildcard sim/*.sv) scripts/check_floorplan.py \
	scripts/track_share.tcl scripts/check_stack.py scripts/report_synth.py scripts/scan_shift.py scripts/reset_check.py \
	scripts/run_check.py scripts/check_scan_order.py scripts/check_hold_cells.py scripts/check_spares.py \
	scripts/compare_abstract.py tests/cases/release_1_1_abstract.json

signoff: build/signoff/$(RUN).pass

# release 2.0 targets against release 1.1's 2,184 hold cells on scan shift paths, 3,444 hold and delay cells
# in all, and chains at 2.5 times the hop length of the placement order
SCAN_HOLD_CELLS_MAX = 546
HOLD_CELLS_MAX = 1720
SCAN_HOP_RATIO_MAX = 1.3

# own checks of a final design: build folder, RTL folder; a release target that is not met yet fails unless
# signoff/own_pending lists it with its figure and cause
own_check = $(PYTHON) scripts/run_check.py --pending signoff/own_pending --name
own_checks = \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(1)/6_final.odb --scan || status=1; \
	DATABASE=$(1)/6_final.odb M6_TRACK_SHARE_MAX=$(call config_value,M6_TRACK_SHARE_MAX) M7_TRACK_SHARE_MAX=$(call config_value,M7_TRACK_SHARE_MAX) \
		openroad -no_splash -exit scripts/track_share.tcl || status=1; \
	$(PYTHON_EXE) scripts/check_stack.py $(1)/6_final.gds || status=1; \
	$(PYTHON) scripts/report_synth.py $(1)/6_final.v || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(1)/6_final.v --chains $(1)/scan_chains.txt \
		--work $(1)/scan_shift_final || status=1; \
	$(PYTHON) scripts/reset_check.py --rtl $(2) --work $(1)/reset_check || status=1; \
	$(own_check) check_scan_order -- $(OPENROAD_PYTHON) scripts/check_scan_order.py --odb $(1)/6_final.odb \
		--chains $(1)/scan_chains.txt --config flow/config.mk --hop-limit $(SCAN_HOP_RATIO_MAX) || status=1; \
	$(own_check) check_hold_cells -- $(OPENROAD_PYTHON) scripts/check_hold_cells.py --odb $(1)/6_final.odb \
		--scan-limit $(SCAN_HOLD_CELLS_MAX) --total-limit $(HOLD_CELLS_MAX) || status=1; \
	$(own_check) check_spares -- $(OPENROAD_PYTHON) scripts/check_spares.py --odb $(1)/6_final.odb \
		--spares $(1)/spare_cells.txt --config flow/config.mk || status=1; \
	$(own_check) compare_abstract -- $(OPENROAD_PYTHON) scripts/compare_abstract.py --lef $(1)/views/isu.lef \
		--odb $(1)/6_final.odb --reference tests/cases/release_1_1_abstract.json || status=1; \
	sed -n '/^clock /,/^$$/p' $(1)/reports/6_final.rpt

build/signoff/$(RUN).pass: $(BUILD)/6_final.gds $(BUILD)/views/isu.lef $(ENDPOINT_REPORTS) $(SIGNOFF_INPUTS) signoff/isu.toml \
		signoff/own_pending $(DESIGN_JSON) \
		$(SOURCE)/rtl/patched $(SOURCE)/tb/patched
	rm -f $@
	status=0; \
	mkdir -p build/signoff; \
	signoff run signoff/isu.toml -D run=$(RUN) --record --out build/signoff/$(RUN) > build/signoff/$(RUN).log 2>&1 & \
	whole=$$!; \
	$(call own_checks,$(BUILD),$(SOURCE)/rtl); \
	wait $$whole || status=1; \
	grep -v '^        note' build/signoff/$(RUN).log; \
	if [ $$status -eq 0 ]; then touch $@; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)

sram_views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py --out build/views/sram

# reference model and function
model:
	$(PYTHON) model/isu_model.py

bench: $(SRAM_VIEWS) $(SOURCE)/rtl/patched $(SOURCE)/tb/patched
	signoff run signoff/isu.toml --only lock,design,bench --out build/signoff/bench

test: $(SRAM_VIEWS) $(SOURCE)/rtl/patched $(SOURCE)/tb/patched
	signoff run signoff/isu.toml --only lock,design,bench,coverage,mutants --out build/signoff/test

# four-state reset check of the control outputs
.PHONY: reset_check
reset_check: $(SOURCE)/rtl/patched
	$(PYTHON) scripts/reset_check.py --rtl $(SOURCE)/rtl
