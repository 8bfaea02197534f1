# ==============================================================================
# flow.mk    Layout stages by level
# ==============================================================================

OPENROAD ?= openroad
PYTHON   ?= python3

# The project Makefile names the same views after this file is read, and
# the rules below need them now.
TILE_LEF ?= $(BUILD)/ssr_tile/ssr_tile.lef
TILE_LIB ?= $(BUILD)/ssr_tile/ssr_tile.lib

ssr_tile_PLACE_SDC ?= constraints/ssr_tile_func.sdc
ssr_top_PLACE_SDC  ?= constraints/ssr_top_func_on.sdc

tile := $(BUILD)/ssr_tile

# The SS view keeps the name that the top's synthesis reads.
TILE_LIB_TT := $(tile)/ssr_tile_tt.lib
TILE_LIB_FF := $(tile)/ssr_tile_ff.lib
TILE_VIEWS  := $(TILE_LEF) $(TILE_LIB) $(TILE_LIB_TT) $(TILE_LIB_FF)

ssr_tile_LAYOUT := $(tile)/final.odb $(tile)/final.gds $(tile)/final.png $(TILE_VIEWS)

STAGES := floorplan pdn scan-swap global-place scan-stitch detail-place

# Release 2.1 adds the spare cells in the stitch stage, with its own script
# and plan files.
SCAN_STITCH_SCRIPT ?= scripts/scan_stitch.tcl
spare_inputs       ?=

# Release 2.1 repairs the top's AXI4-Lite hold of the test modes after the
# release's global routing stage, in the same session.
TOP_ROUTE_SCRIPT ?= flow/global_route_ssr_top.tcl
TOP_ROUTE_EXTRA  ?=

.PHONY: $(foreach stage,$(STAGES) check picture,$(stage)-tile $(stage)-top) \
        clock-tree-tile global-route-tile detail-route-tile fill-tile final-tile \
        gds-tile views-tile abstract-tile route-trial-top

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# run_stage(level, script, stage, corners, view): one session of the router
# on one stage, which reads the previous stage's database and writes its own.
flow_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=$(1) RESULTS=$(BUILD)/$(1) \
           THREADS=$(PNR_THREADS) NETLIST=$(BUILD)/$(1)/synth.v SDC=$($(1)_PLACE_SDC) \
           TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) CORNERS="$(or $(2),SS)" VIEW=$(3) $($(1)_FLOW_EXTRA)

define run_stage
	@mkdir -p $(BUILD)/$(1)
	$(call flow_env,$(1),$(4),$(5)) $(PNR) $(PNR_FLAGS) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

flow_common = flow/libs.tcl flow/timing.tcl flow/$(1).cfg.tcl $($(1)_SDC_FILES)

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# layout_stage(level, stage, input, script, corners, extra): a stage is redone
# when the hash of its words, its scripts and the stamp of its input (or the
# netlist, for the first stage) changes, whatever the dates.
define layout_stage
$(BUILD)/$(1)/$(2).hash: $(BUILD)/$(1)/$(3) $(6) FORCE
	$$(call stamp,$$(PNR_VERSION) $(2) $(4) $(5) $($(1)_FLOW_EXTRA),$(BUILD)/$(1)/$(if $(filter synth.v,$(3)),$(3),$(basename $(3)).hash) $(4) $$(call flow_common,$(1)) $(6))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	$$(call run_stage,$(1),$(4),$(2),$(5))
	@grep -hE '^(worst slack|tns|Design area)' $(BUILD)/$(1)/$(2).log || true
endef

# ------------------------------------------------------------------------------
# Stages to detailed placement
# ------------------------------------------------------------------------------

$(foreach level,ssr_tile ssr_top,\
  $(eval $(call layout_stage,$(level),1_floorplan,synth.v,flow/floorplan_$(level).tcl,,\
                             $(if $(filter ssr_top,$(level)),$(TILE_LEF) $(TILE_LIB))))\
  $(eval $(call layout_stage,$(level),2_pdn,1_floorplan.odb,flow/pdn_$(level).tcl,,\
                             $(if $(filter ssr_top,$(level)),flow/bumps_ssr_top.csv)))\
  $(eval $(call layout_stage,$(level),3_scan_swap,2_pdn.odb,scripts/scan_swap.tcl))\
  $(if $(filter ssr_tile,$(level)),$(eval $(call layout_stage,$(level),4_global_place,3_scan_swap.odb,flow/global_place.tcl)))\
  $(eval $(call layout_stage,$(level),5_scan_stitch,4_global_place.odb,$(SCAN_STITCH_SCRIPT),,$(call spare_inputs,$(level))))\
  $(eval $(call layout_stage,$(level),6_detail_place,5_scan_stitch.odb,flow/detail_place.tcl)))

# ------------------------------------------------------------------------------
# Tile stages from the clock tree
# ------------------------------------------------------------------------------

# Repair loads the slow and the fast corner together. Routing and fill need
# no timing beyond the slow corner's cells.
repair_corners := SS FF

$(eval $(call layout_stage,ssr_tile,7_clock_tree,6_detail_place.odb,flow/clock_tree.tcl,$(repair_corners)))
$(eval $(call layout_stage,ssr_tile,8_global_route,7_clock_tree.odb,flow/global_route.tcl,$(repair_corners)))
$(eval $(call layout_stage,ssr_tile,9_detail_route,8_global_route.odb,flow/detail_route.tcl))
$(eval $(call layout_stage,ssr_tile,10_fill,9_detail_route.odb,flow/fill.tcl))

$(tile)/final.hash: $(tile)/10_fill.odb FORCE
	$(call stamp,$(PNR_VERSION) final flow/finish.tcl $(repair_corners),$(tile)/10_fill.hash flow/finish.tcl $(call flow_common,ssr_tile))

$(tile)/final.odb $(tile)/final.def $(tile)/final.v $(tile)/final.spef &: $(tile)/final.hash
	$(call run_stage,ssr_tile,flow/finish.tcl,final,$(repair_corners))
	@sed -n '/^setup SS/,/^tns min/p' $(tile)/final.log | grep -v '^[-G]'

# ------------------------------------------------------------------------------
# Tile GDS
# ------------------------------------------------------------------------------

kit         := $(FLOW_HOME)/platforms/asap7
kit_lefs    := $(kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_gds     := $(foreach vt,R L SL,$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT     ?= klayout

$(tile)/gds.hash: $(tile)/final.def FORCE
	$(call stamp,gds $(kit_lefs) $(kit_gds),$(tile)/final.hash flow/stream_gds.py)

$(tile)/final.gds: $(tile)/gds.hash
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(tile)/final.def -rd out=$@ -rd top=ssr_tile \
	    -rd tech=$(kit)/KLayout/asap7.lyt -rd lefs="$(kit_lefs)" -rd cell_gds="$(kit_gds)" \
	    > $(tile)/gds.log 2>&1 || { tail -20 $(tile)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

$(tile)/abstract.hash: $(tile)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) abstract,$(tile)/final.hash flow/abstract_ssr_tile.tcl $(call flow_common,ssr_tile))

$(TILE_LEF): $(tile)/abstract.hash
	$(call run_stage,ssr_tile,flow/abstract_ssr_tile.tcl,abstract)

# timing_view(corner, file): one session a corner, since with several corners
# loaded every view would take the slow clock-to-output.
define timing_view
$(tile)/view_$(1).hash: $(tile)/final.odb FORCE
	$$(call stamp,$$(PNR_VERSION) view $(1) $(2) $(ssr_tile_VIEW_SDC),$(tile)/final.hash flow/timing_view.tcl $$(call flow_common,ssr_tile))

$(2): $(tile)/view_$(1).hash
	$$(call run_stage,ssr_tile,flow/timing_view.tcl,view_$(1),$(1),$(2) VIEW_SDC=$(ssr_tile_VIEW_SDC))
endef

$(eval $(call timing_view,SS,$(TILE_LIB)))
$(eval $(call timing_view,TT,$(TILE_LIB_TT)))
$(eval $(call timing_view,FF,$(TILE_LIB_FF)))

# ------------------------------------------------------------------------------
# Top trial route
# ------------------------------------------------------------------------------

$(BUILD)/ssr_top/7_route_trial.hash: $(BUILD)/ssr_top/6_detail_place.odb FORCE
	$(call stamp,$(PNR_VERSION) 7_route_trial,$(BUILD)/ssr_top/6_detail_place.hash flow/route_trial.tcl $(call flow_common,ssr_top))

$(BUILD)/ssr_top/7_route_trial.odb: $(BUILD)/ssr_top/7_route_trial.hash
	$(call run_stage,ssr_top,flow/route_trial.tcl,7_route_trial)
	@grep -hE '^(spine|region)' $(BUILD)/ssr_top/7_route_trial.log

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) \
    --cfg flow/$(1).cfg.tcl --floorplan $(BUILD)/$(1)/1_floorplan.def \
    --placed $(BUILD)/$(1)/6_detail_place.def \
    --report $(BUILD)/$(1)/1_floorplan.rpt \
    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
          $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(if $(filter ssr_top,$(1)),$(TILE_LEF))

# draw(level, stage): a picture from the stage's DEF, drawn by OpenROAD.
define draw
	STAGE=$(2) LEVEL=$(1) RESULTS=$(BUILD)/$(1) TILE_LEF=$(TILE_LEF) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef

$(BUILD)/%/6_detail_place.png: $(BUILD)/%/6_detail_place.odb flow/picture.tcl
	$(call draw,$*,6_detail_place)

$(tile)/picture.hash: $(tile)/final.def FORCE
	$(call stamp,picture final,$(tile)/final.hash flow/picture.tcl)

$(tile)/final.png: $(tile)/picture.hash
	$(call draw,ssr_tile,final)

# ------------------------------------------------------------------------------
# Short names
# ------------------------------------------------------------------------------

stage_file = $(word $(1),1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place)
$(foreach index,1 2 3 4 5 6,\
  $(eval $(word $(index),$(STAGES))-tile: $(BUILD)/ssr_tile/$(call stage_file,$(index)).odb)\
  $(eval $(word $(index),$(STAGES))-top:  $(BUILD)/ssr_top/$(call stage_file,$(index)).odb))

clock-tree-tile:   $(tile)/7_clock_tree.odb
global-route-tile: $(tile)/8_global_route.odb
detail-route-tile: $(tile)/9_detail_route.odb
fill-tile:         $(tile)/10_fill.odb
final-tile:        $(tile)/final.odb
gds-tile:          $(tile)/final.gds
views-tile:        $(TILE_VIEWS)
abstract-tile:     $(TILE_LEF) $(TILE_LIB)
route-trial-top:   $(BUILD)/ssr_top/7_route_trial.odb
picture-tile:      $(tile)/6_detail_place.png $(tile)/final.png
picture-top:     $(BUILD)/ssr_top/6_detail_place.png

check-tile: $(BUILD)/ssr_tile/6_detail_place.odb
	$(call check_floorplan,ssr_tile)

check-top: $(BUILD)/ssr_top/6_detail_place.odb
	$(call check_floorplan,ssr_top)

# ------------------------------------------------------------------------------
# Top placement
# ------------------------------------------------------------------------------

# The top's global placement first returns the swapped flops to their
# regions and fixes the spine cells at their columns.
$(eval $(call layout_stage,ssr_top,4_global_place,3_scan_swap.odb,flow/global_place_ssr_top.tcl,,flow/regions_ssr_top.tcl))

# ------------------------------------------------------------------------------
# Top stages from the clock tree
# ------------------------------------------------------------------------------

# Each stage reads the tile view of every corner that it loads.
top := $(BUILD)/ssr_top

$(eval $(call layout_stage,ssr_top,7_clock_tree,6_detail_place.odb,flow/clock_tree_ssr_top.tcl,$(repair_corners),flow/regions_ssr_top.tcl $(TILE_VIEWS)))
$(eval $(call layout_stage,ssr_top,8_global_route,7_clock_tree.odb,$(TOP_ROUTE_SCRIPT),$(repair_corners),flow/regions_ssr_top.tcl $(TOP_ROUTE_EXTRA)))
$(eval $(call layout_stage,ssr_top,9_detail_route,8_global_route.odb,flow/detail_route_ssr_top.tcl))
$(eval $(call layout_stage,ssr_top,10_fill,9_detail_route.odb,flow/fill.tcl))

$(top)/final.hash: $(top)/10_fill.odb FORCE
	$(call stamp,$(PNR_VERSION) final flow/finish.tcl $(repair_corners),$(top)/10_fill.hash flow/finish.tcl $(call flow_common,ssr_top))

$(top)/final.odb $(top)/final.def $(top)/final.v $(top)/final.spef &: $(top)/final.hash
	$(call run_stage,ssr_top,flow/finish.tcl,final,$(repair_corners))
	@sed -n '/^setup SS/,/^tns min/p' $(top)/final.log | grep -v '^[-G]'

# ------------------------------------------------------------------------------
# Top GDS
# ------------------------------------------------------------------------------

# The tile's own GDS comes last, so that its cell replaces the abstract.
$(top)/gds.hash: $(top)/final.def FORCE
	$(call stamp,gds $(kit_lefs) $(TILE_LEF) $(kit_gds),$(top)/final.hash $(tile)/final.gds flow/stream_gds.py)

$(top)/final.gds: $(top)/gds.hash
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(top)/final.def -rd out=$@ -rd top=ssr_top \
	    -rd tech=$(kit)/KLayout/asap7.lyt -rd lefs="$(kit_lefs) $(abspath $(TILE_LEF))" -rd cell_gds="$(kit_gds) $(tile)/final.gds" \
	    > $(top)/gds.log 2>&1 || { tail -20 $(top)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------

TOP_LEF    := $(top)/ssr_top.lef
TOP_LIB    := $(top)/ssr_top.lib
TOP_LIB_TT := $(top)/ssr_top_tt.lib
TOP_LIB_FF := $(top)/ssr_top_ff.lib
TOP_VIEWS  := $(TOP_LEF) $(TOP_LIB) $(TOP_LIB_TT) $(TOP_LIB_FF)

$(top)/abstract.hash: $(top)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) abstract,$(top)/final.hash flow/abstract_ssr_top.tcl $(call flow_common,ssr_top))

$(TOP_LEF): $(top)/abstract.hash
	$(call run_stage,ssr_top,flow/abstract_ssr_top.tcl,abstract,,$@)

# top_view(corner, file): as timing_view, one session a corner. VIEW_HOOK,
# which release 2.0 sets, is sourced before the view is written. The tile's
# views, which the top's synthesis and layout read, are written without it.
define top_view
$(top)/view_$(1).hash: $(top)/final.odb FORCE
	$$(call stamp,$$(PNR_VERSION) view $(1) $(2) $(VIEW_HOOK),$(top)/final.hash flow/timing_view.tcl $(VIEW_HOOK) $$(call flow_common,ssr_top))

$(2): $(top)/view_$(1).hash
	$$(call run_stage,ssr_top,flow/timing_view.tcl,view_$(1),$(1),$(2) VIEW_HOOK=$(VIEW_HOOK))
endef

$(eval $(call top_view,SS,$(TOP_LIB)))
$(eval $(call top_view,TT,$(TOP_LIB_TT)))
$(eval $(call top_view,FF,$(TOP_LIB_FF)))

# ------------------------------------------------------------------------------
# Top pictures
# ------------------------------------------------------------------------------

$(top)/picture.hash: $(top)/final.def FORCE
	$(call stamp,picture final,$(top)/final.hash flow/picture.tcl)

$(top)/final.png: $(top)/picture.hash
	$(call draw,ssr_top,final)

ssr_top_LAYOUT := $(top)/final.odb $(top)/final.gds $(top)/final.png $(TOP_VIEWS)

.PHONY: clock-tree-top global-route-top detail-route-top fill-top final-top gds-top views-top
clock-tree-top:    $(top)/7_clock_tree.odb
global-route-top:  $(top)/8_global_route.odb
detail-route-top:  $(top)/9_detail_route.odb
fill-top:          $(top)/10_fill.odb
final-top:         $(top)/final.odb
gds-top:           $(top)/final.gds
views-top:         $(TOP_VIEWS)
picture-top:       $(top)/final.png

# Pictures of the spine's two halves, beside the whole top.
spine_pictures := $(BUILD)/ssr_top/6_detail_place_spine_west.png $(BUILD)/ssr_top/6_detail_place_spine_east.png

$(spine_pictures) &: $(BUILD)/ssr_top/6_detail_place.odb flow/picture_spine_ssr_top.tcl
	RESULTS=$(BUILD)/ssr_top TILE_LEF=$(TILE_LEF) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture_spine_ssr_top.tcl > $(BUILD)/ssr_top/picture_spine.log 2>&1 \
	    || { tail -20 $(BUILD)/ssr_top/picture_spine.log; exit 1; }

picture-top: $(spine_pictures)
