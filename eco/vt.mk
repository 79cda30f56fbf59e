# Vt recovery ECO

ifdef LEVEL

# Folders. The recovered level goes beside the closed one, or under VT_ROOT for a trial.
VT_ROOT ?= build
VT_DIR := $(VT_ROOT)/$(LEVEL)_vt
VT_TILE_DIR := $(VT_ROOT)/m2l_tile_vt
VT_STAGE := vt_recover

# The closed layout. A trial can start the top from another stage with VT_START_m2l_top.
VT_START_$(LEVEL) ?= $(FINAL_STAGE)
VT_START_DB := build/$(LEVEL)/$(VT_START_$(LEVEL)).odb
VT_START_SPEF := build/$(LEVEL)/$(VT_START_$(LEVEL)).spef

# Recovery margins in ps, those of the top's swap ECO (setup at SS, hold at FF), and cells timed
# together
VT_SETUP_MARGIN := 11
VT_HOLD_MARGIN := 7
VT_BATCH_SIZE := 200
VT_TILE_CLOCK_PINS := clk ring_clk

# The tile keeps its port paths, which the top times through the tile's views. scan_en and
# test_mode are held by case analysis in every sign-off mode, so their paths are free.
ifeq ($(LEVEL),m2l_tile)
VT_KEEP_PORT_PATHS := 1
VT_FREE_PORTS := scan_en test_mode
VT_LEVEL_LEFS :=
VT_LEVEL_LIBS_SS :=
VT_LEVEL_LIBS_FF :=
VT_LEVEL_LIBS_TT :=
VT_LEVEL_GDS :=
VT_TILE_MASTER :=
VT_KEEP_TILE_PATHS := 0
VT_TILE_SETUP_EXTRA := 0
VT_TILE_HOLD_EXTRA := 0
else
VT_KEEP_PORT_PATHS := 0
VT_FREE_PORTS :=
VT_LEVEL_LEFS := $(VT_TILE_DIR)/views/m2l_tile.lef
VT_LEVEL_LIBS_SS := $(VT_TILE_DIR)/views/m2l_tile_ss.lib
VT_LEVEL_LIBS_FF := $(VT_TILE_DIR)/views/m2l_tile_ff.lib
VT_LEVEL_LIBS_TT := $(VT_TILE_DIR)/views/m2l_tile_tt.lib
VT_LEVEL_GDS := $(VT_TILE_DIR)/$(VT_STAGE).gds
# Paths into and out of tiles keep their cells' flavors (see eco/vt_recover.tcl), and any
# other path through a tile pin the extra margins of the top's swap ECO
VT_TILE_MASTER := $(FLOORPLAN_TILE_MASTER)
VT_KEEP_TILE_PATHS := 1
VT_TILE_SETUP_EXTRA := $(ECO_TILE_SETUP_EXTRA)
VT_TILE_HOLD_EXTRA := $(ECO_TILE_HOLD_EXTRA)
endif
VT_SETTINGS = VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_BATCH_SIZE=$(VT_BATCH_SIZE) \
  VT_KEEP_PORT_PATHS=$(VT_KEEP_PORT_PATHS) VT_FREE_PORTS=$(VT_FREE_PORTS) VT_TILE_MASTER=$(VT_TILE_MASTER) \
  VT_KEEP_TILE_PATHS=$(VT_KEEP_TILE_PATHS) VT_TILE_CLOCK_PINS="$(VT_TILE_CLOCK_PINS)" VT_TILE_SETUP_EXTRA=$(VT_TILE_SETUP_EXTRA) VT_TILE_HOLD_EXTRA=$(VT_TILE_HOLD_EXTRA)

# The recovered top reads the recovered tile's views, and the closed top the closed tile's
VT_LEVEL_VIEWS := $(VT_LEVEL_LEFS) $(VT_LEVEL_LIBS_SS) $(VT_LEVEL_LIBS_FF)
VT_ENV = LEVEL_LEFS="$(VT_LEVEL_LEFS)" LEVEL_LIBS_SS="$(VT_LEVEL_LIBS_SS)" LEVEL_LIBS_FF="$(VT_LEVEL_LIBS_FF)" \
  LEVEL_LIBS_TT="$(VT_LEVEL_LIBS_TT)"
VT_SESSION_FILES = flow/load.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SS) $(LIBS_FF) $(MACRO_LIBS) $(VT_LEVEL_VIEWS)

# Checks, on the recovered layout unless VT_CHECK_DB and VT_CHECK_SPEF name another
VT_CHECK_DB ?=
VT_CHECK_SPEF ?=
VT_CHECK_DIR ?= $(VT_DIR)/checks
VT_CHECKED_DB = $(or $(VT_CHECK_DB),$(VT_DIR)/$(VT_STAGE).odb)
VT_CHECKED_SPEF = $(or $(VT_CHECK_SPEF),$(VT_DIR)/$(VT_STAGE).spef)
VT_SDC_func = $(FUNC_SDC)
VT_SDC_shift = $(SHIFT_SDC)
VT_ENDPOINT_RUNS := func_ss func_ff shift_ss shift_ff

# Every run of the recovery logs into its own folder
$(VT_DIR)/%: BUILD_DIR := $(VT_DIR)
vt vt-checks vt-faults vt-leakage: BUILD_DIR := $(VT_DIR)

.PHONY: vt vt-checks vt-faults vt-leakage
vt: $(VT_DIR)/$(VT_STAGE).odb $(VT_DIR)/$(VT_STAGE).gds $(VT_DIR)/$(VT_STAGE).spef \
  $(if $(filter m2l_tile,$(LEVEL)),$(VT_DIR)/views/$(LEVEL).lef $(VT_DIR)/views/$(LEVEL)_tt.lib)
	@echo "[$(LEVEL)] vt: recovered layout in $(VT_DIR)"

# The recovered tile for the top
ifeq ($(LEVEL),m2l_top)
$(VT_LEVEL_VIEWS) $(VT_LEVEL_LIBS_TT) $(VT_LEVEL_GDS): vt_tile
.PHONY: vt_tile
vt_tile:
	$(MAKE) --no-print-directory LEVEL=m2l_tile vt
endif

# Recovery. The closed layout enters the stamp but is no prerequisite, so that make never
# rebuilds the closed flow from here.
$(VT_DIR)/$(VT_STAGE).hash: $(VT_LEVEL_VIEWS) FORCE
	@scripts/hash_stamp $@ $(VT_START_DB) $(VT_START_SPEF) eco/vt_recover.tcl $(VT_SESSION_FILES) $(FLOW_SDC) \
	  $(LAYER_RC_TCL) -- $(COMMON_SETTINGS) $(VT_SETTINGS)

$(VT_DIR)/$(VT_STAGE).odb: $(VT_DIR)/$(VT_STAGE).hash
	$(call run_stage,$(VT_STAGE),$(VT_ENV) $(call openroad,eco/vt_recover.tcl))

# GDS and extracted parasitics, each in a session of its own
$(VT_DIR)/$(VT_STAGE).gds: $(VT_DIR)/$(VT_STAGE).odb flow/write_gds.sh $(VT_LEVEL_GDS)
	$(call run_stage,$(VT_STAGE)_gds,$(VT_ENV) FINAL_STAGE=$(VT_STAGE) GDS_FILES="$(CELL_GDS) $(VT_LEVEL_GDS)" \
	  bash flow/write_gds.sh)

$(VT_DIR)/$(VT_STAGE).spef: $(VT_DIR)/$(VT_STAGE).odb flow/write_spef.tcl
	$(call run_stage,$(VT_STAGE)_spef,$(VT_ENV) SPEF_STAGE=$(VT_STAGE) $(call openroad,flow/write_spef.tcl))

# Views of the recovered tile, one corner a session
$(VT_DIR)/views.hash: $(VT_DIR)/$(VT_STAGE).odb $(VT_DIR)/$(VT_STAGE).spef FORCE
	@scripts/hash_stamp $@ $(filter-out FORCE,$^) flow/write_views.tcl $(VT_SESSION_FILES) $(VIEWS_SDC) \
	  -- $(COMMON_SETTINGS) $(call settings,VIEWS)

$(VT_DIR)/views/$(LEVEL).lef $(VT_DIR)/views/$(LEVEL)_ss.lib $(VT_DIR)/views/$(LEVEL)_ff.lib &: $(VT_DIR)/views.hash
	@mkdir -p $(VT_DIR)/views
	$(call run_stage,views_ss,VIEWS_STAGE=$(VT_STAGE) VIEW_CORNER=ss $(call openroad,flow/write_views.tcl))
	$(call run_stage,views_ff,VIEWS_STAGE=$(VT_STAGE) VIEW_CORNER=ff $(call openroad,flow/write_views.tcl))

$(VT_DIR)/views/$(LEVEL)_tt.lib: $(VT_DIR)/views.hash
	@mkdir -p $(VT_DIR)/views
	$(call run_stage,views_tt,VIEWS_STAGE=$(VT_STAGE) VIEW_CORNER=tt $(call openroad,flow/write_views.tcl))

# Endpoint slack of the closed layout, one mode and corner a session
$(VT_DIR)/checks/closed_%.hash: FORCE
	@scripts/hash_stamp $@ $(VT_START_DB) $(VT_START_SPEF) eco/check_endpoints.tcl $(SESSION_FILES) \
	  $(VT_SDC_$(firstword $(subst _, ,$*))) -- $(COMMON_SETTINGS)

$(VT_DIR)/checks/closed_%.tsv: $(VT_DIR)/checks/closed_%.hash
	$(call run_stage,closed_$*,CHECK_DB=$(VT_START_DB) CHECK_SPEF=$(VT_START_SPEF) \
	  CHECK_MODE=$(firstword $(subst _, ,$*)) CHECK_CORNER=$(lastword $(subst _, ,$*)) \
	  CHECK_SDC="$(VT_SDC_$(firstword $(subst _, ,$*)))" CHECK_TABLE=$@ $(call openroad,eco/check_endpoints.tcl))

# Own checks of the recovered layout, each kept going past a failure
vt_check = if $(2) > $(VT_CHECK_DIR)/$(1).log 2>&1; then echo PASS > $(VT_CHECK_DIR)/$(1).verdict; \
  else echo FAIL > $(VT_CHECK_DIR)/$(1).verdict; tail -n 5 $(VT_CHECK_DIR)/$(1).log; fi; \
  echo "[$(LEVEL)] vt $(1): $$(cat $(VT_CHECK_DIR)/$(1).verdict)"
vt_endpoints = $(call vt_check,endpoints_$(1)_$(2),$(VT_ENV) CHECK_DB=$(VT_CHECKED_DB) CHECK_SPEF=$(VT_CHECKED_SPEF) \
  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC="$(VT_SDC_$(1))" CHECK_TABLE=$(VT_CHECK_DIR)/recovered_$(1)_$(2).tsv \
  CHECK_REFERENCE=$(VT_DIR)/checks/closed_$(1)_$(2).tsv $(call openroad,eco/check_endpoints.tcl))

vt-checks: $(if $(VT_CHECK_DB),,$(VT_DIR)/$(VT_STAGE).odb $(VT_DIR)/$(VT_STAGE).spef) \
  $(VT_ENDPOINT_RUNS:%=$(VT_DIR)/checks/closed_%.tsv)
	@mkdir -p $(VT_CHECK_DIR)
	@rm -f $(VT_CHECK_DIR)/*.verdict
	@echo "[$(LEVEL)] vt checks on $(VT_CHECKED_DB), logs in $(VT_CHECK_DIR)"
	@$(call vt_check,vt_mix,$(VT_ENV) CHECK_DB=$(VT_CHECKED_DB) $(call openroad,scripts/check_vt.tcl))
	@$(call vt_endpoints,func,ss)
	@$(call vt_endpoints,func,ff)
	@$(call vt_endpoints,shift,ss)
	@$(call vt_endpoints,shift,ff)
	@passed=$$(cat $(VT_CHECK_DIR)/*.verdict 2>/dev/null | grep -c PASS || true); \
	  echo "[$(LEVEL)] vt checks: $$passed of 5 passed"; [[ $$passed -eq 5 ]]

# Leakage at TT and SS and the flavor shares of the closed and the recovered layout, for the
# run record
vt-leakage: $(VT_DIR)/$(VT_STAGE).odb
	@mkdir -p $(VT_DIR)/reports
	$(call run_stage,leakage_closed,$(VT_ENV) LEAKAGE_DB=$(VT_START_DB) LEAKAGE_OUT=$(VT_DIR)/reports/leakage_closed.txt \
	  $(call openroad,eco/report_leakage.tcl))
	$(call run_stage,leakage_recovered,$(VT_ENV) LEAKAGE_DB=$(VT_DIR)/$(VT_STAGE).odb \
	  LEAKAGE_OUT=$(VT_DIR)/reports/leakage_recovered.txt $(call openroad,eco/report_leakage.tcl))
	@paste $(VT_DIR)/reports/leakage_closed.txt $(VT_DIR)/reports/leakage_recovered.txt

# Layout picture of the recovered level
.PHONY: vt-image
vt-image: runs/$(LEVEL)_vt.png
runs/$(LEVEL)_vt.png: BUILD_DIR := $(VT_DIR)
runs/$(LEVEL)_vt.png: $(VT_DIR)/$(VT_STAGE).odb flow/save_image.tcl
	$(call run_stage,vt_image,IMAGE_STAGE=$(VT_STAGE) IMAGE_FILE=$(VT_DIR)/vt_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/save_image.tcl)
	magick $(VT_DIR)/vt_full.png -resize $(IMAGE_WIDTH)x -colors 64 -strip $@

# Fault runs of the checks, on damaged copies of the recovered layout
vt-faults: $(VT_DIR)/$(VT_STAGE).odb $(VT_DIR)/$(VT_STAGE).spef $(VT_ENDPOINT_RUNS:%=$(VT_DIR)/checks/closed_%.tsv)
	bash eco/vt_faults.sh

endif
