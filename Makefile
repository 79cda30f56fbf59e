# Columnar-M2L physical design

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE
.EXPORT_ALL_VARIABLES:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 4

BUILD_DIR := build/$(LEVEL)
TILE_DIR := build/m2l_tile

include flow/platform.cfg
RTL_FILES ?= rtl/m2l_pkg.sv $(sort $(filter-out rtl/m2l_pkg.sv,$(wildcard rtl/*.sv)))
ifdef LEVEL
include flow/$(LEVEL).cfg
endif

# The test command: model, bench and mutants at both levels, the tile through placement with
# the flow checks, and the early sign-off runs
.PHONY: ci
ci:
	bash scripts/ci.sh

# Level targets
.PHONY: tile-% top-% ci-flow clean-tile clean-top
tile-%:
	$(MAKE) --no-print-directory LEVEL=m2l_tile $*

top-%:
	$(MAKE) --no-print-directory LEVEL=m2l_top $*

# Tile through placement and the flow checks
ci-flow:
	$(MAKE) --no-print-directory LEVEL=m2l_tile place check_scan checks

clean-tile:
	rm -rf build/m2l_tile

clean-top:
	rm -rf build/m2l_top

# Stage targets of one level
.PHONY: synth floorplan scan_swap pdn place stitch cts repair global_route route final eco swap gds spef views report image checks
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan_swap: $(BUILD_DIR)/3_scan_swap.odb
pdn: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/5_place.odb
stitch: $(BUILD_DIR)/6_scan_stitch.odb
cts: $(BUILD_DIR)/7_cts.odb
repair: $(BUILD_DIR)/8_repair.odb
global_route: $(BUILD_DIR)/9_global_route.odb
route: $(BUILD_DIR)/10_route.odb
final: $(BUILD_DIR)/11_final.odb
eco: $(BUILD_DIR)/12_eco.odb
swap: $(BUILD_DIR)/13_eco_swap.odb
gds: $(BUILD_DIR)/$(FINAL_STAGE).gds
spef: $(BUILD_DIR)/$(FINAL_STAGE).spef
views: $(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_tt.lib
report: $(BUILD_DIR)/reports/5_place_timing.rpt
image: runs/$(LEVEL)_place.png runs/$(LEVEL)_final.png

# Stage settings and scripts enter each stage's stamp. Only settings from the files or the
# command line count, because a level's settings reach the other level's make as environment.
settings = $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),$(if $(filter file command%,$(origin $(name))),$(name)=$($(name))))
COMMON_SETTINGS = $(call settings,PLATFORM) TECH_LEF=$(TECH_LEF) VT_FLAVORS=$(VT_FLAVORS) DONT_USE=$(DONT_USE)
SESSION_FILES = flow/load.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS) $(LEVEL_VIEWS)
stamp = scripts/hash_stamp $@ $(filter-out FORCE,$^) $(2) -- $(COMMON_SETTINGS) $(call settings,$(1))

# Run one tool and keep its log and run time
define run_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@echo "[$(LEVEL)] $(1): running, log $(BUILD_DIR)/logs/$(1).log"
	@start=$$SECONDS; \
	if $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	  echo "$$((SECONDS - start))" > $(BUILD_DIR)/logs/$(1).seconds; \
	  echo "[$(LEVEL)] $(1): done in $$((SECONDS - start)) s"; \
	else \
	  tail -n 30 $(BUILD_DIR)/logs/$(1).log; \
	  echo "[$(LEVEL)] $(1): FAILED, see $(BUILD_DIR)/logs/$(1).log"; \
	  exit 1; \
	fi
endef
openroad = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(1)

# The top reads the tile's views, which the tile's own flow writes
ifneq ($(LEVEL_VIEWS),)
$(LEVEL_VIEWS): tile_views
.PHONY: tile_views
tile_views:
	$(MAKE) --no-print-directory LEVEL=m2l_tile views
endif

# Synthesis
$(BUILD_DIR)/1_synth.hash: $(SYNTH_RTL) $(SYNTH_MACRO_LIBS) FORCE
	@$(call stamp,SYNTH,flow/1_synth.tcl flow/abc.script $(LIBS_SS) $(FLOP_LIB))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c flow/1_synth.tcl)
	$(call run_stage,1_synth_cells,$(call openroad,flow/report_cells.tcl))

# Floorplan
$(BUILD_DIR)/2_floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	@$(call stamp,FLOORPLAN,flow/2_floorplan.tcl flow/2_floorplan_$(LEVEL).tcl $(SESSION_FILES) $(FLOW_SDC) $(TRACKS_TCL) $(LAYER_RC_TCL))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(call openroad,flow/2_floorplan.tcl))

# Scan flop swap
$(BUILD_DIR)/3_scan_swap.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(call stamp,SCAN,flow/3_scan_swap.tcl $(SESSION_FILES))

$(BUILD_DIR)/3_scan_swap.odb: $(BUILD_DIR)/3_scan_swap.hash
	$(call run_stage,3_scan_swap,$(call openroad,flow/3_scan_swap.tcl))

# Power grid
$(BUILD_DIR)/4_pdn.hash: $(BUILD_DIR)/3_scan_swap.odb FORCE
	@$(call stamp,PDN,flow/4_pdn.tcl flow/4_pdn_$(LEVEL).tcl $(SESSION_FILES))

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.hash
	$(call run_stage,4_pdn,$(call openroad,flow/4_pdn.tcl))

# Placement
$(BUILD_DIR)/5_place.hash: $(BUILD_DIR)/4_pdn.odb FORCE
	@$(call stamp,PLACE,flow/5_place.tcl $(SESSION_FILES) $(FLOW_SDC) $(LAYER_RC_TCL))

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/5_place.hash
	$(call run_stage,5_place,$(call openroad,flow/5_place.tcl))

# Scan chains, stitched by location
$(BUILD_DIR)/6_scan_stitch.hash: $(BUILD_DIR)/5_place.odb $(LEVEL_CHAINS) FORCE
	@$(call stamp,SCAN,flow/6_scan_stitch.tcl flow/6_scan_stitch_$(LEVEL).tcl $(SESSION_FILES))

$(BUILD_DIR)/6_scan_stitch.odb: $(BUILD_DIR)/6_scan_stitch.hash
	$(call run_stage,6_scan_stitch,$(call openroad,flow/6_scan_stitch.tcl))

# Clock trees
$(BUILD_DIR)/7_cts.hash: $(BUILD_DIR)/6_scan_stitch.odb FORCE
	@$(call stamp,CTS,flow/7_cts.tcl flow/7_cts_$(LEVEL).tcl $(SESSION_FILES) $(FLOW_SDC) $(LAYER_RC_TCL) $(CTS_INPUTS))

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts.hash
	$(call run_stage,7_cts,$(call openroad,flow/7_cts.tcl))

# Timing repair with the trees
$(BUILD_DIR)/8_repair.hash: $(BUILD_DIR)/7_cts.odb FORCE
	@$(call stamp,REPAIR,flow/8_repair.tcl $(SESSION_FILES) $(FLOW_SDC) $(LAYER_RC_TCL))

$(BUILD_DIR)/8_repair.odb: $(BUILD_DIR)/8_repair.hash
	$(call run_stage,8_repair,$(call openroad,flow/8_repair.tcl))

# Global routing
$(BUILD_DIR)/9_global_route.hash: $(BUILD_DIR)/8_repair.odb FORCE
	@$(call stamp,ROUTE,flow/9_global_route.tcl $(SESSION_FILES) $(FLOW_SDC) $(LAYER_RC_TCL))

$(BUILD_DIR)/9_global_route.odb: $(BUILD_DIR)/9_global_route.hash
	$(call run_stage,9_global_route,$(call openroad,flow/9_global_route.tcl))

# Detailed routing
$(BUILD_DIR)/10_route.hash: $(BUILD_DIR)/9_global_route.odb FORCE
	@$(call stamp,ROUTE,flow/10_route.tcl $(SESSION_FILES))

$(BUILD_DIR)/10_route.odb: $(BUILD_DIR)/10_route.hash
	$(call run_stage,10_route,$(call openroad,flow/10_route.tcl))

# Fill
$(BUILD_DIR)/11_final.hash: $(BUILD_DIR)/10_route.odb FORCE
	@$(call stamp,FILL,flow/11_final.tcl $(SESSION_FILES))

$(BUILD_DIR)/11_final.odb: $(BUILD_DIR)/11_final.hash
	$(call run_stage,11_final,$(call openroad,flow/11_final.tcl))

# ECOs on the routed layout, where the level's last stage is 13_eco_swap: first the cells
# that the clock and hold call for, routed incrementally, then flavor swaps
$(BUILD_DIR)/12_eco.hash: $(BUILD_DIR)/11_final.odb $(BUILD_DIR)/11_final.spef FORCE
	@$(call stamp,ECO,flow/12_eco.tcl flow/spef_rename.py $(SESSION_FILES) $(FLOW_SDC) $(LAYER_RC_TCL) $(CTS_INPUTS))

$(BUILD_DIR)/12_eco.odb: $(BUILD_DIR)/12_eco.hash
	$(call run_stage,12_eco,$(call openroad,flow/12_eco.tcl))

$(BUILD_DIR)/13_eco_swap.hash: $(BUILD_DIR)/12_eco.odb $(BUILD_DIR)/12_eco.spef FORCE
	@$(call stamp,ECO,flow/13_eco_swap.tcl $(SESSION_FILES) $(FLOW_SDC) $(LAYER_RC_TCL))

$(BUILD_DIR)/13_eco_swap.odb: $(BUILD_DIR)/13_eco_swap.hash
	$(call run_stage,13_eco_swap,$(call openroad,flow/13_eco_swap.tcl))

# GDS, with each cell's layout merged in
$(BUILD_DIR)/$(FINAL_STAGE).gds: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/write_gds.sh $(LEVEL_GDS)
	$(call run_stage,$(FINAL_STAGE)_gds,GDS_FILES="$(CELL_GDS) $(LEVEL_GDS)" bash flow/write_gds.sh)

# Extracted parasitics, for hand-off and for the ECO
$(BUILD_DIR)/%.spef: $(BUILD_DIR)/%.odb flow/write_spef.tcl
	$(call run_stage,$*_spef,SPEF_STAGE=$* $(call openroad,flow/write_spef.tcl))

# Timing reports at both corners
$(BUILD_DIR)/reports/5_place_timing.rpt: $(BUILD_DIR)/5_place.odb flow/report_timing.tcl
	$(call run_stage,5_place_report,$(call openroad,flow/report_timing.tcl))

# Layout pictures, placed and final
IMAGE_STAGE_place := 5_place
IMAGE_STAGE_final := $(FINAL_STAGE)
runs/$(LEVEL)_place.png runs/$(LEVEL)_final.png: runs/$(LEVEL)_%.png: $(BUILD_DIR)/$$(IMAGE_STAGE_$$*).odb flow/save_image.tcl
	$(call run_stage,$*_image,IMAGE_STAGE=$(IMAGE_STAGE_$*) IMAGE_FILE=$(BUILD_DIR)/$*_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/save_image.tcl)
	magick $(BUILD_DIR)/$*_full.png -resize $(IMAGE_WIDTH)x -colors 64 -strip $@

# Abstract and timing views, one corner a session
$(BUILD_DIR)/views.hash: $(BUILD_DIR)/$(VIEWS_STAGE).odb $(if $(filter $(FINAL_STAGE),$(VIEWS_STAGE)),$(BUILD_DIR)/$(FINAL_STAGE).spef) FORCE
	@$(call stamp,VIEWS,flow/write_views.tcl $(SESSION_FILES) $(VIEWS_SDC))

$(BUILD_DIR)/views/$(LEVEL).lef: $(BUILD_DIR)/views.hash
	@mkdir -p $(BUILD_DIR)/views
	$(call run_stage,views_ss,VIEW_CORNER=ss $(call openroad,flow/write_views.tcl))
	$(call run_stage,views_ff,VIEW_CORNER=ff $(call openroad,flow/write_views.tcl))

# The typical view, for the sign-off runs that time a typical corner
$(BUILD_DIR)/views/$(LEVEL)_tt.lib: $(BUILD_DIR)/views.hash
	@mkdir -p $(BUILD_DIR)/views
	$(call run_stage,views_tt,VIEW_CORNER=tt $(call openroad,flow/write_views.tcl))

# Flow checks, on the placed database unless CHECK_DB names another
checks: $(if $(CHECK_DB),,$(BUILD_DIR)/5_place.odb)
	$(call run_stage,check_constraints_flow,CHECK_MODE=flow CHECK_SDC="$(FLOW_SDC)" CHECK_SETUP=1 $(call openroad,scripts/check_constraints.tcl))
	$(call run_stage,check_constraints_func,CHECK_MODE=func CHECK_SDC="$(FUNC_SDC)" CHECK_SETUP=1 $(call openroad,scripts/check_constraints.tcl))
	$(call run_stage,check_constraints_shift,CHECK_MODE=shift CHECK_SDC="$(SHIFT_SDC)" CHECK_SETUP=0 $(call openroad,scripts/check_constraints.tcl))
	$(call run_stage,check_macros,$(call openroad,scripts/check_macros.tcl))
	$(call run_stage,check_supply,$(call openroad,scripts/check_supply.tcl))
	$(call run_stage,check_floorplan,$(call openroad,scripts/check_floorplan.tcl))
	$(call run_stage,check_vt,$(call openroad,scripts/check_vt.tcl))
	@echo "[$(LEVEL)] checks: PASS"

# Scan check on the scan-swapped database
.PHONY: check_scan
check_scan: $(BUILD_DIR)/3_scan_swap.odb
	$(call run_stage,check_scan,CHECK_DB=$(BUILD_DIR)/3_scan_swap.odb CHECK_SCAN_ONLY=1 $(call openroad,scripts/check_floorplan.tcl))

# Run a Tcl script of your own in the level's environment (SCRIPT=file.tcl)
.PHONY: session
session:
	$(call openroad,$(SCRIPT))

# Bump sites on the top's grid, for the sign-off IR run (make LEVEL=m2l_top bumps)
.PHONY: bumps
bumps: $(BUILD_DIR)/4_pdn.odb
	$(call run_stage,bumps,CHECK_DB=$(BUILD_DIR)/4_pdn.odb $(call openroad,scripts/bump_sites.tcl))

# Hand-off views of one level: GDS, LEF, Liberty, netlist, SPEF and SDC of the recovered
# layout, whose sessions read the recovered tile's views. HANDOFF_SOURCE, HANDOFF_STAGE and
# HANDOFF_ENV, given on the command line, hand off another build of the level: the closed one
# with HANDOFF_SOURCE=build/LEVEL HANDOFF_STAGE=its final stage HANDOFF_ENV=
.PHONY: handoff
HANDOFF_SOURCE := build/$(LEVEL)_vt
HANDOFF_STAGE := vt_recover
HANDOFF_ENV = $(VT_ENV)
HANDOFF_DIR := build/handoff/$(LEVEL)
HANDOFF_WORK := build/handoff/work/$(LEVEL)
HANDOFF_DB := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).odb
HANDOFF_SPEF := $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).spef
HANDOFF_CORNERS := ss tt ff
HANDOFF_FILES := $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(LEVEL)_$(corner).spef) $(LEVEL).func.sdc $(LEVEL).shift.sdc
HANDOFF_SDC_SCRIPTS := scripts/handoff_session.tcl scripts/write_handoff_sdc.tcl

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/write_handoff_readme.sh
	bash scripts/write_handoff_readme.sh
	@echo "[$(LEVEL)] hand-off views in $(HANDOFF_DIR)"

# Run one hand-off session, with its log and the constraint logs in HANDOFF_WORK
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "[$(LEVEL)] handoff $(1): running, log $(HANDOFF_WORK)/logs/$(1).log"
	@if BUILD_DIR=$(HANDOFF_WORK) $(HANDOFF_ENV) $(2) > $(HANDOFF_WORK)/logs/$(1).log 2>&1; then \
	  echo "[$(LEVEL)] handoff $(1): done"; \
	else \
	  tail -n 30 $(HANDOFF_WORK)/logs/$(1).log; \
	  echo "[$(LEVEL)] handoff $(1): FAILED, see $(HANDOFF_WORK)/logs/$(1).log"; \
	  exit 1; \
	fi
endef

# Layout and netlist
$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/$(HANDOFF_STAGE).v $@

# Parasitics. The ASAP7 platform has one set of extraction rules (rcx_patterns.rules), so the
# SPEF of every corner is a copy of the one extraction.
$(HANDOFF_DIR)/$(LEVEL)_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and timing views. The tile's come from its own flow, which leaves M6 open over the
# band and writes no driver on the clock ports. Other levels get them here, from their
# functional constraints with the clock ports' drivers left out.
ifeq ($(LEVEL),m2l_tile)
HANDOFF_CLOCK_SDC := constraints/m2l_tile.clock_drivers.sdc

$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_SOURCE)/views/$(LEVEL).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_SOURCE)/views/$(LEVEL).lef $(HANDOFF_SOURCE)/views/$(LEVEL)_tt.lib
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/views/$(LEVEL)_$*.lib $@
else
HANDOFF_CLOCK_SDC :=

$(HANDOFF_WORK)/$(LEVEL).views.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC_SCRIPTS) $(VIEWS_SDC)
	$(call handoff_run,views_sdc,HANDOFF_MODE=views HANDOFF_SDC_IN="$(VIEWS_SDC)" HANDOFF_CLOCK_DRIVERS=0 HANDOFF_SDC_OUT=$@ $(call openroad,scripts/write_handoff_sdc.tcl))

$(HANDOFF_DIR)/$(LEVEL)_%.lib: $(HANDOFF_WORK)/$(LEVEL).views.sdc scripts/write_handoff_views.tcl
	$(call handoff_run,views_$*,HANDOFF_VIEW=$* HANDOFF_VIEWS_SDC=$< HANDOFF_VIEW_OUT=$@ $(call openroad,scripts/write_handoff_views.tcl))

$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_DB) scripts/write_handoff_views.tcl
	$(call handoff_run,views_lef,HANDOFF_VIEW=lef HANDOFF_VIEW_OUT=$@ $(call openroad,scripts/write_handoff_views.tcl))
endif

# Constraints of each mode standing alone, each read back on the same layout and compared with
# the project's own. The sign-off modes of the tile add the drivers on its clock ports.
HANDOFF_SDC_func := $(FUNC_SDC) $(HANDOFF_CLOCK_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC) $(HANDOFF_CLOCK_SDC)
handoff_sdc_files = HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(LEVEL).$*.sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/$*.source.txt
$(HANDOFF_DIR)/$(LEVEL).%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC_SCRIPTS) scripts/check_handoff_sdc.tcl $$(HANDOFF_SDC_$$*)
	$(call handoff_run,$*_sdc,HANDOFF_MODE=$* HANDOFF_SDC_IN="$(HANDOFF_SDC_$*)" $(handoff_sdc_files) $(call openroad,scripts/write_handoff_sdc.tcl))
	$(call handoff_run,$*_sdc_check,$(handoff_sdc_files) HANDOFF_SUMMARY=$(HANDOFF_WORK)/$*.summary $(call openroad,scripts/check_handoff_sdc.tcl))
	@echo "[$(LEVEL)] handoff $*_sdc_check: $$(cat $(HANDOFF_WORK)/$*.summary)"
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/$(LEVEL).$*.sdc $@

# The project's own checks on a level's final layout, each kept going past a failure. OWN_SOURCE,
# OWN_STAGE, OWN_TILE_NETLIST, OWN_DIR and OWN_ENV, given on the command line, check another
# build of the level, as make signoff-vt does for the recovered levels.
.PHONY: own-checks
OWN_SOURCE := $(BUILD_DIR)
OWN_STAGE := $(FINAL_STAGE)
OWN_TILE_NETLIST := $(TILE_DIR)/11_final.v
OWN_DIR := build/own_checks/$(LEVEL)
OWN_ENV :=
OWN_DB := $(OWN_SOURCE)/$(OWN_STAGE).odb
OWN_SPEF := $(OWN_SOURCE)/$(OWN_STAGE).spef
OWN_NETLISTS := $(OWN_SOURCE)/$(OWN_STAGE).v $(if $(LEVEL_VIEWS),$(OWN_TILE_NETLIST))
own_check = mkdir -p $(OWN_DIR); if $(OWN_ENV) $(2) > $(OWN_DIR)/$(1).log 2>&1; then echo PASS > $(OWN_DIR)/$(1).verdict; \
  else echo FAIL > $(OWN_DIR)/$(1).verdict; tail -n 5 $(OWN_DIR)/$(1).log; fi; \
  echo "[$(LEVEL)] $(1): $$(cat $(OWN_DIR)/$(1).verdict)"
own-checks: $(OWN_DB)
	@rm -f $(OWN_DIR)/*.verdict
	@echo "[$(LEVEL)] own checks on $(OWN_DB), logs in $(OWN_DIR)"
	@$(call own_check,floorplan,CHECK_DB=$(OWN_DB) $(call openroad,scripts/check_floorplan.tcl))
	@$(call own_check,macros,CHECK_DB=$(OWN_DB) $(call openroad,scripts/check_macros.tcl))
	@$(call own_check,vt_mix,CHECK_DB=$(OWN_DB) $(call openroad,scripts/check_vt.tcl))
	@$(call own_check,clock_tree_ss,CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) CHECK_CORNER=ss $(call openroad,scripts/check_clock_tree.tcl))
	@$(call own_check,clock_tree_ff,CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) CHECK_CORNER=ff $(call openroad,scripts/check_clock_tree.tcl))
	@$(call own_check,reset_xcheck,bash tests/gatesim/run_reset_xcheck.sh $(LEVEL) $(OWN_NETLISTS))
	@$(call own_check,scan_flush,FLUSH_TILES=all bash tests/gatesim/run_flush.sh $(LEVEL) $(OWN_SOURCE)/$(OWN_STAGE).v $(BUILD_DIR)/scan_chains.tsv $(if $(LEVEL_VIEWS),$(OWN_TILE_NETLIST)))
	@$(if $(filter m2l_tile,$(LEVEL)),$(call own_check,band,CHECK_DB=$(OWN_DB) $(call openroad,scripts/check_band.tcl)),true)
	@failed=$$(cat $(OWN_DIR)/*.verdict | grep -c FAIL || true); echo "[$(LEVEL)] own checks: $$failed failed"; [[ $$failed -eq 0 ]]

# Every level from a clean checkout: the closed levels with their sign-off runs, own checks and
# flat timing, then the recovered levels in the same way, then the hand-off views of the
# recovered levels
.PHONY: signoff signoff-closed
SIGNOFF_JOBS ?= 8
TILE_SIGNOFF_JOBS ?= 4
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-closed || status=1; \
	$(MAKE) --no-print-directory signoff-vt || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_tile handoff || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_top handoff || status=1; \
	exit $$status

# The closed levels to GDS, then their sign-off runs and own checks. The tile's sign-off run
# goes alongside the top's flow, and the top's bump sites are drawn again from its grid before
# its run.
signoff-closed:
	$(MAKE) --no-print-directory LEVEL=m2l_tile gds spef views
	@mkdir -p build/logs
	status=0; \
	signoff run signoff/m2l_tile.toml -j $(TILE_SIGNOFF_JOBS) --record > build/logs/signoff_m2l_tile.log 2>&1 & \
	tile_run=$$!; \
	$(MAKE) --no-print-directory LEVEL=m2l_top gds spef bumps || status=1; \
	wait $$tile_run || status=1; \
	tail -n 40 build/logs/signoff_m2l_tile.log; \
	signoff run signoff/m2l_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_tile own-checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_top own-checks || status=1; \
	bash scripts/flat_sta.sh || status=1; \
	exit $$status
# The Vt recovery of both levels, from the closed layouts that make signoff builds: the tile
# first, its views, the top on them, the two sign-off runs, the recovery's own checks and flat
# timing across the recovered levels
.PHONY: signoff-vt
vt_own = OWN_SOURCE=build/$(1)_vt OWN_STAGE=vt_recover OWN_DIR=build/own_checks/$(1)_vt \
  OWN_TILE_NETLIST=build/m2l_tile_vt/vt_recover.v
vt_views_env = LEVEL_LEFS=$(1)/m2l_tile.lef LEVEL_LIBS_SS=$(1)/m2l_tile_ss.lib LEVEL_LIBS_FF=$(1)/m2l_tile_ff.lib \
  LEVEL_LIBS_TT=$(1)/m2l_tile_tt.lib
signoff-vt:
	$(MAKE) --no-print-directory LEVEL=m2l_tile vt
	@mkdir -p build/logs
	status=0; \
	signoff run signoff/m2l_tile_vt.toml -j $(TILE_SIGNOFF_JOBS) --record > build/logs/signoff_m2l_tile_vt.log 2>&1 & \
	tile_run=$$!; \
	$(MAKE) --no-print-directory LEVEL=m2l_top vt || status=1; \
	wait $$tile_run || status=1; \
	tail -n 40 build/logs/signoff_m2l_tile_vt.log; \
	signoff run signoff/m2l_top_vt.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_tile vt-checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_top vt-checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_tile vt-leakage || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_top vt-leakage || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_tile own-checks $(call vt_own,m2l_tile) || status=1; \
	$(MAKE) --no-print-directory LEVEL=m2l_top own-checks $(call vt_own,m2l_top) \
	  OWN_ENV='$(call vt_views_env,build/m2l_tile_vt/views) FLUSH_TILE_CHAINS=build/m2l_tile/scan_chains.tsv' \
	  || status=1; \
	FLAT_TILE_DIR=build/signoff/m2l_tile_vt FLAT_TOP_DIR=build/signoff/m2l_top_vt FLAT_OUT=build/flatsta_vt \
	  bash scripts/flat_sta.sh || status=1; \
	exit $$status

include eco/vt.mk
