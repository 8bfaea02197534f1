# ==============================================================================
# flow.mk    Layout stages by level
# ==============================================================================

OPENROAD ?= openroad
PYTHON   ?= python3

# The project Makefile names the same views after this file is read, and
# the rules below need them now.
TILE_LEF ?= $(BUILD)/ssr_tile/ssr_tile.lef
TILE_LIB ?= $(BUILD)/ssr_tile/ssr_tile.lib

ssr_tile_PLACE_SDC := constraints/ssr_tile_func.sdc
ssr_top_PLACE_SDC  := constraints/ssr_top_func_on.sdc

ssr_tile_LAYOUT := $(BUILD)/ssr_tile/6_detail_place.odb $(TILE_LEF) $(TILE_LIB)
ssr_top_LAYOUT  := $(BUILD)/ssr_top/6_detail_place.odb

STAGES := floorplan pdn scan-swap global-place scan-stitch detail-place

.PHONY: $(foreach stage,$(STAGES) check picture,$(stage)-tile $(stage)-top) \
        abstract-tile route-trial-top

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# run_stage(level, script, stage): one session of the router on one stage,
# which reads the previous stage's database and writes its own.
flow_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=$(1) RESULTS=$(BUILD)/$(1) \
           THREADS=$(PNR_THREADS) NETLIST=$(BUILD)/$(1)/synth.v SDC=$($(1)_PLACE_SDC) \
           TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)

define run_stage
	@mkdir -p $(BUILD)/$(1)
	$(call flow_env,$(1)) $(PNR) $(PNR_FLAGS) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

flow_common := flow/libs.tcl flow/timing.tcl

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan_%.tcl flow/%.cfg.tcl $(flow_common)
	$(call run_stage,$*,flow/floorplan_$*.tcl,1_floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn_%.tcl
	$(call run_stage,$*,flow/pdn_$*.tcl,2_pdn)

$(BUILD)/%/3_scan_swap.odb: $(BUILD)/%/2_pdn.odb scripts/scan_swap.tcl
	$(call run_stage,$*,scripts/scan_swap.tcl,3_scan_swap)

$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan_swap.odb flow/global_place.tcl
	$(call run_stage,$*,flow/global_place.tcl,4_global_place)

$(BUILD)/%/5_scan_stitch.odb: $(BUILD)/%/4_global_place.odb scripts/scan_stitch.tcl
	$(call run_stage,$*,scripts/scan_stitch.tcl,5_scan_stitch)

$(BUILD)/%/6_detail_place.odb: $(BUILD)/%/5_scan_stitch.odb flow/detail_place.tcl
	$(call run_stage,$*,flow/detail_place.tcl,6_detail_place)
	@grep -hE '^(worst slack|tns|Design area)' $(BUILD)/$*/6_detail_place.log

# The top's floorplan places the tile by its abstract and times it by its view.
$(BUILD)/ssr_top/1_floorplan.odb: $(TILE_LEF) $(TILE_LIB)

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

$(TILE_LEF) $(TILE_LIB) &: $(BUILD)/ssr_tile/6_detail_place.odb flow/abstract_ssr_tile.tcl
	$(call run_stage,ssr_tile,flow/abstract_ssr_tile.tcl,7_abstract)

# ------------------------------------------------------------------------------
# Top trial route
# ------------------------------------------------------------------------------

$(BUILD)/ssr_top/7_route_trial.odb: $(BUILD)/ssr_top/6_detail_place.odb flow/route_trial.tcl
	$(call run_stage,ssr_top,flow/route_trial.tcl,7_route_trial)
	@grep -h '^spine' $(BUILD)/ssr_top/7_route_trial.log

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) \
    --cfg flow/$(1).cfg.tcl --floorplan $(BUILD)/$(1)/1_floorplan.def \
    --placed $(BUILD)/$(1)/6_detail_place.def \
    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
          $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(if $(filter ssr_top,$(1)),$(TILE_LEF))

$(BUILD)/%/6_detail_place.png: $(BUILD)/%/6_detail_place.odb flow/picture.tcl
	LEVEL=$* RESULTS=$(BUILD)/$* TILE_LEF=$(TILE_LEF) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Short names
# ------------------------------------------------------------------------------

stage_file = $(word $(1),1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place)
$(foreach index,1 2 3 4 5 6,\
  $(eval $(word $(index),$(STAGES))-tile: $(BUILD)/ssr_tile/$(call stage_file,$(index)).odb)\
  $(eval $(word $(index),$(STAGES))-top:  $(BUILD)/ssr_top/$(call stage_file,$(index)).odb))

abstract-tile:   $(TILE_LEF) $(TILE_LIB)
route-trial-top: $(BUILD)/ssr_top/7_route_trial.odb
picture-tile:    $(BUILD)/ssr_tile/6_detail_place.png
picture-top:     $(BUILD)/ssr_top/6_detail_place.png

check-tile: $(BUILD)/ssr_tile/6_detail_place.odb
	$(call check_floorplan,ssr_tile)

check-top: $(BUILD)/ssr_top/6_detail_place.odb
	$(call check_floorplan,ssr_top)
