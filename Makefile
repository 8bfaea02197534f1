# ==============================================================================
# Makefile    Pitcairn-SSR build targets
# ==============================================================================

BUILD := build

include tools/tools.mk

.PHONY: all synth-tile synth-top equiv-tile equiv-top layout-tile layout-top clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/synth.hash $(BUILD)/%/equiv.hash

all: synth-tile synth-top

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The design descriptions give the file lists. Until they exist, the package
# comes first and every module of the level follows.
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

ssr_tile_RTL := $(or $(call design_files,ssr_tile),rtl/ssr_pkg.sv $(filter-out rtl/ssr_pkg.sv,$(sort $(wildcard rtl/ssr_tile*.sv))))
ssr_top_RTL  := $(or $(call design_files,ssr_top),rtl/ssr_pkg.sv $(filter-out rtl/ssr_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

ssr_tile_SDC       := constraints/ssr_tile_func.sdc constraints/ssr_tile_shift.sdc
ssr_top_SDC        := constraints/ssr_top_func_on.sdc constraints/ssr_top_func_off.sdc constraints/ssr_top_shift.sdc
ssr_tile_SYNTH_SDC := constraints/ssr_tile_func.sdc
ssr_top_SYNTH_SDC  := constraints/ssr_top_func_on.sdc
# The files that the flow's stamps hash. The scan enable mode of release 1.2
# is read by sign-off and flat timing only, so it stays out of this list and
# the release 1.0 and 1.1 databases rebuild unchanged.
ssr_tile_SDC_FILES := constraints/ssr_tile_common.sdc constraints/ssr_tile_func.sdc constraints/ssr_tile_shift.sdc
ssr_top_SDC_FILES  := constraints/ssr_top_capture.sdc constraints/ssr_top_common.sdc constraints/ssr_top_func_off.sdc \
                      constraints/ssr_top_func_on.sdc constraints/ssr_top_functional.sdc constraints/ssr_top_shift.sdc

ssr_tile_CLOCKS := clk
ssr_top_CLOCKS  := clk_core clk_cfg test_clk

ssr_tile_RESETS := rst_n
ssr_top_RESETS  := core_rst_n cfg_rst_n

# ------------------------------------------------------------------------------
# Release 2.0
# ------------------------------------------------------------------------------

# Release 2.0 is built by these same rules in its own folder, by a second
# make with RELEASE=2.0. The tile's register enables become clock gates in
# synthesis. The top is the copy patched for STATUS.IDLE, with the gating
# patches applied after those. The tile's timing views are written in the
# scan_enable mode, so that they keep the arcs of scan_en and the chains.
# The top's views are written with the router's timer set as the sign-off
# timer reads the arcs (Pitcairn-SSR Tools, section 6.5). The tile's views
# keep the router's default, with which the top was laid out.
RELEASE ?= 1.0
GATED   := $(BUILD)/gated
SPARES  := $(BUILD)/spares
R23     := $(BUILD)/r23

ifneq ($(filter 2.0 2.1 2.3,$(RELEASE)),)
GATING_PATCHES       := $(sort $(wildcard gating/*.patch))
ssr_top_RTL          := $(addprefix $(BUILD)/eco/src/,$(ssr_top_RTL))
ssr_tile_GATING      := $(SYNTH_GATING)
ssr_tile_EQUIV_HINTS := $(SYNTH_HINTS)
ssr_tile_SDC_FILES   += constraints/ssr_tile_scan_enable.sdc
ssr_top_SDC_FILES    += constraints/ssr_top_scan_enable.sdc
ssr_tile_VIEW_SDC    := constraints/ssr_tile_scan_enable.sdc
VIEW_HOOK            := $(PNR_VIEW_HOOK)
ssr_top_FLOW_EXTRA   := REPAIR_TEST_CONTROLS=1
endif

# ------------------------------------------------------------------------------
# Release 2.1
# ------------------------------------------------------------------------------

# Release 2.1 is release 2.0 laid out again with spare cells, built by a
# make with RELEASE=2.1 in its own folder. Its mode files add the clock
# transition target to those of release 2.0.
ifneq ($(filter 2.1 2.3,$(RELEASE)),)
SDC_DIR             := constraints/r2.1
ssr_tile_SDC        := $(SDC_DIR)/ssr_tile_func.sdc $(SDC_DIR)/ssr_tile_shift.sdc
ssr_top_SDC         := $(SDC_DIR)/ssr_top_func_on.sdc $(SDC_DIR)/ssr_top_func_off.sdc $(SDC_DIR)/ssr_top_shift.sdc
ssr_tile_SYNTH_SDC  := $(SDC_DIR)/ssr_tile_func.sdc
ssr_top_SYNTH_SDC   := $(SDC_DIR)/ssr_top_func_on.sdc
ssr_tile_PLACE_SDC  := $(SDC_DIR)/ssr_tile_func.sdc
ssr_top_PLACE_SDC   := $(SDC_DIR)/ssr_top_func_on.sdc
ssr_tile_VIEW_SDC   := $(SDC_DIR)/ssr_tile_scan_enable.sdc
ssr_tile_SDC_FILES  += constraints/ssr_clock_transition.sdc $(sort $(wildcard $(SDC_DIR)/ssr_tile_*.sdc))
ssr_top_SDC_FILES   += constraints/ssr_clock_transition.sdc $(sort $(wildcard $(SDC_DIR)/ssr_top_*.sdc))
SCAN_STITCH_SCRIPT  := flow/spares.tcl
spare_inputs         = scripts/scan_stitch.tcl flow/spare_cells.csv flow/spares_$(1).csv
TOP_ROUTE_SCRIPT    := flow/global_route_test_hold.tcl
TOP_ROUTE_EXTRA     := flow/global_route_ssr_top.tcl
endif
SDC_DIR ?= constraints

# ------------------------------------------------------------------------------
# Release 2.3
# ------------------------------------------------------------------------------

# Release 2.3 is release 2.1 with the ABORTED and RAIL_LOST patches in the
# top's sources, synthesized with a wider search and laid out anew, built by
# a make with RELEASE=2.3 in its own folder.
ifeq ($(RELEASE),2.3)
RELEASE_PATCHES    := $(sort $(wildcard eco/aborted/*.patch)) $(sort $(wildcard eco/rail_lost/*.patch))
ssr_tile_FLOW_EXTRA := GATE_SLEW_MAX=80 SCAN_ENABLE_HOLD=1
ssr_top_FLOW_EXTRA  += AXIL_HOLD_LEAD=25 SPARE_CENTRE=2
endif

# ------------------------------------------------------------------------------
# Tile views at the top
# ------------------------------------------------------------------------------

# The tile layout writes these, and the top is synthesized and proved
# against them. They are prerequisites rather than tested for at parse time,
# so that one make call from an empty build folder synthesizes the top with
# the tile's views, as a second call would.
TILE_LIB := $(BUILD)/ssr_tile/ssr_tile.lib
TILE_LEF := $(BUILD)/ssr_tile/ssr_tile.lef

ssr_tile_SYNTH_EXTRA := -resets "$(ssr_tile_RESETS)" $(ssr_tile_GATING)
ssr_top_SYNTH_EXTRA  := -resets "$(ssr_top_RESETS)" -blackbox ssr_tile \
                        -macro_lib $(TILE_LIB) -macro_lef $(TILE_LEF)
ssr_tile_VIEWS :=
ssr_top_VIEWS  := $(TILE_LIB) $(TILE_LEF)

ifeq ($(RELEASE),2.3)
ssr_tile_SYNTH_EXTRA += $(ssr_tile_SYNTH_SEARCH)
ssr_top_SYNTH_EXTRA  += $(ssr_top_SYNTH_SEARCH)
endif

ssr_tile_EQUIV_EXTRA := -stages $(BUILD)/ssr_tile/$(or $(ssr_tile_EQUIV_HINTS),stages)
ssr_top_EQUIV_EXTRA  := -stages $(BUILD)/ssr_top/stages -blackbox ssr_tile \
                        -macro_lib $(TILE_LIB)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# stamp(words, files): rewrite the target only when the hash of the command
# words and of the files' contents changes. A stage that depends on its stamp
# is then redone when its inputs change, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth-tile: $(BUILD)/ssr_tile/synth.v
synth-top:  $(BUILD)/ssr_top/synth.v

synth_command = $(call synthesize,$(1),$($(1)_SYNTH_SDC),$(BUILD)/$(1),$($(1)_RTL),$($(1)_SYNTH_EXTRA))

$(BUILD)/ssr_top/synth.hash: $(ssr_top_VIEWS) $(filter $(BUILD)/%,$(ssr_top_RTL))

$(BUILD)/%/synth.hash: FORCE
	$(call stamp,$(call synth_command,$*) $(SYNTH_VERSION),$($*_RTL) $($*_SDC_FILES) $($*_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call synth_command,$*) > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	@$(call synth_summary,$(BUILD)/$*)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

equiv-tile: $(BUILD)/ssr_tile/equiv.pass
equiv-top:  $(BUILD)/ssr_top/equiv.pass

equiv_command = $(call prove,$(1),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/equiv,$($(1)_CLOCKS),$($(1)_RTL),$($(1)_EQUIV_EXTRA))

$(BUILD)/ssr_top/equiv.hash: $(ssr_top_VIEWS)

$(BUILD)/%/equiv.hash: $(BUILD)/%/synth.v FORCE
	$(call stamp,$(call equiv_command,$*) $(EQUIV_VERSION),$(BUILD)/$*/synth.v $($*_RTL) $($*_VIEWS) $(EQUIV_SCRIPT) $(EQUIV_JOB))

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.hash
	@rm -f $@
	$(call equiv_command,$*) > $(BUILD)/$*/equiv.log 2>&1 || { tail -5 $(BUILD)/$*/equiv.log; exit 1; }
	@$(call equiv_summary,$(BUILD)/$*/equiv.log) | tee $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout flow reads the netlists as $(BUILD)/NAME/synth.v and the mode
# files in NAME_SDC, writes into $(BUILD)/NAME, and sets NAME_LAYOUT to its
# final files. The tile views it writes are TILE_LIB and TILE_LEF.
-include flow/flow.mk
include tests/checks.mk
include tests/gates.mk
include tests/capture.mk
include tests/test_mode.mk
include flow/sources.mk
include tests/gate_mutants.mk
include tests/gating_proof.mk
include tests/aborted.mk
include tests/rail_lost.mk
include tests/spares.mk

layout-tile: $(ssr_tile_LAYOUT)
layout-top:  $(ssr_top_LAYOUT)

# ------------------------------------------------------------------------------
# Placed tile checks
# ------------------------------------------------------------------------------

# Continuous integration takes the tile through placement, holds the placed
# database to its constraints and supplies, and proves its netlist, scan
# included, equal to the RTL.
placed_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=ssr_tile RESULTS=$(BUILD)/ssr_tile \
             THREADS=$(PNR_THREADS) DB=$(BUILD)/ssr_tile/6_detail_place.odb

.PHONY: check-place-tile equiv-place-tile ci

check-place-tile: $(BUILD)/ssr_tile/6_detail_place.odb flow/check_place.tcl
	$(foreach sdc,$(ssr_tile_SDC),$(placed_env) SDC=$(sdc) $(PNR) $(PNR_FLAGS) flow/check_place.tcl \
	    > $(BUILD)/ssr_tile/check_place_$(notdir $(basename $(sdc))).log 2>&1 \
	    || { grep -E '^FAIL|^  ' $(BUILD)/ssr_tile/check_place_$(notdir $(basename $(sdc))).log | head -20; exit 1; };)
	@grep -h '^PASS' $(BUILD)/ssr_tile/check_place_*.log

$(BUILD)/ssr_tile/6_detail_place.v: $(BUILD)/ssr_tile/6_detail_place.odb flow/write_netlist.tcl
	$(placed_env) NETLIST_OUT=$@ $(PNR) $(PNR_FLAGS) flow/write_netlist.tcl > $(BUILD)/ssr_tile/write_netlist.log 2>&1

equiv-place-tile: $(BUILD)/ssr_tile/6_detail_place.v
	$(call prove,ssr_tile,$<,$(BUILD)/ssr_tile/equiv_placed,$(ssr_tile_CLOCKS),$(ssr_tile_RTL),) \
	    > $(BUILD)/ssr_tile/equiv_placed.log 2>&1 || { tail -5 $(BUILD)/ssr_tile/equiv_placed.log; exit 1; }
	@$(call equiv_summary,$(BUILD)/ssr_tile/equiv_placed.log)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The routed top and tiles are timed as one netlist in every mode at the slow
# and the fast corner, since the sign-off times the top through the tile's
# timing view. The router's timer adds a term for inputs that it takes to
# switch together, which makes the func_off normalizer paths 193 ps worse
# than the sign-off's timer reads them (tools/README.rst), so this runs in
# OpenSTA.
STA          ?= sta
FLAT_MODES   := func_on func_off shift capture
FLAT_CORNERS := SS FF

# Every mode and corner is a run of its own, so that make -j runs them side
# by side. Each is redone on every call, and its log is kept only on a pass.
# FLAT_TOP is the top's layout folder under check, and FLAT_DIR the runs'.
FLAT_TOP ?= $(BUILD)/ssr_top
FLAT_DIR ?= $(BUILD)/flat

flat_runs   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log))
flat_corner  = $(lastword $(subst _, ,$(1)))
flat_mode    = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

$(FLAT_DIR)/%.log: $(FLAT_TOP)/final.v $(BUILD)/ssr_tile/final.v flow/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	@rm -f $@
	FLOW_HOME=$(FLOW_HOME) CORNER=$(call flat_corner,$*) MODE=$(call flat_mode,$*) TILE_RESULTS=$(BUILD)/ssr_tile \
	    SDC=$(SDC_DIR)/ssr_top_$(call flat_mode,$*).sdc TOP_RESULTS=$(FLAT_TOP) THREADS=$(PNR_THREADS) $(STA) -exit -no_splash flow/flat_timing.tcl \
	    > $@.run 2>&1 || { grep -h '^FAIL' $@.run; exit 1; }
	@grep -q '^PASS' $@.run || { echo "FAIL: $@.run has no PASS line"; exit 1; }
	@mv $@.run $@

.PHONY: check-flat
check-flat: $(flat_runs)
	@grep -h '^flat' $(flat_runs)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the resolved SDC of
# every mode and the UPF of each level, the IR map of each rail of the level,
# and for the top the isolation runs, gathered in $(HANDOFF)/NAME with a
# manifest of every file. The manifest step removes any file there that the
# list no longer names.
ssr_tile_MODES := func shift scan_enable
ssr_top_MODES  := func_on func_off shift capture scan_enable

HANDOFF        := $(BUILD)/handoff
ssr_tile_SHORT := tile
ssr_top_SHORT  := top

# Sign-off runs of each configuration. The top's configurations read the
# tile's report in $(BUILD)/so_tile.
SIGNOFF_OUT_ssr_tile     := $(BUILD)/so_tile
SIGNOFF_OUT_ssr_top      := $(BUILD)/so_top

# Each release delivers both levels from its own folder, with the sign-off
# runs and the checks that made them.
HANDOFF_FROM_ssr_tile    := $(BUILD)/ssr_tile
HANDOFF_FROM_ssr_top     := $(BUILD)/ssr_top
HANDOFF_SIGNOFF_ssr_tile := $(SIGNOFF_OUT_ssr_tile)
HANDOFF_SIGNOFF_ssr_top  := $(SIGNOFF_OUT_ssr_top)
HANDOFF_CHECKS           := $(CHECKS)
HANDOFF_BUILD_ssr_tile   := release $(RELEASE)
HANDOFF_BUILD_ssr_top    := release $(RELEASE)

# The tile's rails are its own supply pins, which the top joins to VDD_SPLAT
# and VSS.
ssr_tile_RAILS := VDD VSS
ssr_top_RAILS  := VDD VDD_SPLAT VSS
GROUND_RAILS   := VSS
ssr_tile_JOINS := VDD=VDD_SPLAT VSS=VSS

iso_handoff := $(foreach run,$(iso_runs),$(run).log $(run).summary) netlist.f inputs.sha256 settings.txt

# handoff_copies(level): hand-off name|file it copies|target that makes it
handoff_copies = $(1).gds|$(HANDOFF_FROM_$(1))/final.gds|gds-$($(1)_SHORT) \
                 $(1).v|$(HANDOFF_FROM_$(1))/final.v|final-$($(1)_SHORT) \
                 $(1).spef|$(HANDOFF_FROM_$(1))/final.spef|final-$($(1)_SHORT) \
                 $(1).lef|$(HANDOFF_FROM_$(1))/$(1).lef|views-$($(1)_SHORT) \
                 $(1).lib|$(HANDOFF_FROM_$(1))/$(1).lib|views-$($(1)_SHORT) \
                 $(1)_tt.lib|$(HANDOFF_FROM_$(1))/$(1)_tt.lib|views-$($(1)_SHORT) \
                 $(1)_ff.lib|$(HANDOFF_FROM_$(1))/$(1)_ff.lib|views-$($(1)_SHORT)
handoff_upf    = $(1).upf|upf/$(1).upf|handoff
handoff_sdcs   = $(foreach mode,$($(1)_MODES),$(1)_$(mode).sdc|$(SDC_DIR)/$(1)_$(mode).sdc|handoff)
handoff_irs    = $(foreach rail,$($(1)_RAILS),$(1)_ir_$(rail).png|$(HANDOFF_SIGNOFF_$(1))/ir/$(rail).voltage.csv|signoff)
handoff_isos   = $(if $(filter ssr_top,$(1)),$(foreach file,$(iso_handoff),iso/$(file)|$(HANDOFF_CHECKS)/iso/$(file)|check-iso))
handoff_list   = $(foreach level,ssr_tile ssr_top,$(addprefix $(level)/,$(call handoff_copies,$(level)) \
                   $(call handoff_upf,$(level)) $(call handoff_sdcs,$(level)) $(call handoff_irs,$(level)) \
                   $(call handoff_isos,$(level))))
handoff_field  = $(word $(2),$(subst |, ,$(1)))
handoff_files  = $(foreach entry,$(handoff_list),$(HANDOFF)/$(call handoff_field,$(entry),1))

# Every file is written under a new name and then renamed, so that a build
# folder made of hard links never has a file changed in place.
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.new
	mv -f $$@.new $$@
endef

# The mode file sources shared pieces and the sign-off helper, so each
# hand-off SDC is written out resolved by the router from the final database.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_FROM_$(1))/final.odb flow/write_sdc.tcl $($(1)_SDC_FILES) \
                               $(if $(filter ssr_top,$(1)),$(HANDOFF_FROM_ssr_tile)/ssr_tile.lef \
                               $(HANDOFF_FROM_ssr_tile)/ssr_tile.lib)
	@mkdir -p $$(@D)
	@rm -f $$@ $(BUILD)/$(1)/handoff_$(2).log
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=$(1) RESULTS=$(HANDOFF_FROM_$(1)) THREADS=$(PNR_THREADS) \
	    TILE_LEF=$(HANDOFF_FROM_ssr_tile)/ssr_tile.lef TILE_LIB=$(HANDOFF_FROM_ssr_tile)/ssr_tile.lib \
	    SDC=$(SDC_DIR)/$(1)_$(2).sdc SDC_OUT=$$@ \
	    $$(PNR) $$(PNR_FLAGS) flow/write_sdc.tcl > $(BUILD)/$(1)/handoff_$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/handoff_$(2).log; exit 1; }
endef

# The UPF of the RTL names the clamp enable as an RTL signal. The hand-off
# copy names the pin of the register that the netlist keeps instead, so that
# it can be applied to the netlist that it is delivered with.
define handoff_upf_rule
$(HANDOFF)/$(1)/$(1).upf: upf/$(1).upf upf/netlist_names.txt $(HANDOFF)/$(1)/$(1).v \
                          scripts/upf_netlist.py scripts/upf_check.py scripts/netlist.py
	$$(PYTHON) scripts/upf_netlist.py --level $(1) --upf upf/$(1).upf --names upf/netlist_names.txt \
	    --netlist $(HANDOFF)/$(1)/$(1).v --out $$@.new
	mv -f $$@.new $$@
endef

define handoff_ir
$(HANDOFF)/$(1)/$(1)_ir_$(2).png: $(HANDOFF_SIGNOFF_$(1))/ir/$(2).voltage.csv $(HANDOFF_SIGNOFF_$(1))/report.json \
                                 $(HANDOFF)/$(1)/$(1).gds scripts/ir_handoff.py scripts/ir_map.py
	$$(PYTHON) scripts/ir_handoff.py --signoff $(HANDOFF_SIGNOFF_$(1)) --net $(2) --gds $(HANDOFF)/$(1)/$(1).gds \
	    --out $$@ \
	    $(if $(filter $(2),$(GROUND_RAILS)),--ground) \
	    $(patsubst $(2)=%,--joins %,$(filter $(2)=%,$($(1)_JOINS)))
endef

handoff_copied = $(foreach level,ssr_tile ssr_top,$(addprefix $(level)/,$(call handoff_copies,$(level)) \
                   $(filter-out iso/inputs.sha256|%,$(call handoff_isos,$(level)))))

$(foreach entry,$(handoff_copied),\
  $(eval $(call handoff_copy,$(call handoff_field,$(entry),1),$(call handoff_field,$(entry),2))))
$(foreach level,ssr_tile ssr_top,$(foreach mode,$($(level)_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,ssr_tile ssr_top,$(eval $(call handoff_upf_rule,$(level))))
$(foreach level,ssr_tile ssr_top,$(foreach rail,$($(level)_RAILS),$(eval $(call handoff_ir,$(level),$(rail)))))

# The isolation runs must have read the netlist that is delivered.
$(HANDOFF)/ssr_top/iso/inputs.sha256: $(HANDOFF_CHECKS)/iso/inputs.sha256 $(HANDOFF)/ssr_top/ssr_top.v
	@mkdir -p $(@D)
	@grep -q "^$$(sha256sum < $(HANDOFF)/ssr_top/ssr_top.v | cut -c1-64) " $< \
	    || { echo "FAIL: the isolation runs did not read the netlist of $(HANDOFF)/ssr_top/ssr_top.v"; exit 1; }
	cp $< $@.new
	mv -f $@.new $@

# The sign-off runs and the project checks make these. make handoff does not
# run them, and stops where one is missing.
$(SIGNOFF_OUT_ssr_tile)/% $(SIGNOFF_OUT_ssr_top)/%:
	@echo "FAIL: $@ is missing. It is written by the sign-off run of the level (make signoff)."; exit 1

$(HANDOFF_CHECKS)/iso/%:
	@echo "FAIL: $@ is missing. It is written by a passing make check-iso on the delivered netlist."; exit 1

.PHONY: handoff handoff-files
handoff-files: $(handoff_files) scripts/manifest.py scripts/upf_check.py
	$(PYTHON) scripts/upf_check.py $(HANDOFF)/ssr_tile/ssr_tile.upf $(HANDOFF)/ssr_tile/ssr_tile.v
	$(PYTHON) scripts/upf_check.py $(HANDOFF)/ssr_top/ssr_top.upf $(HANDOFF)/ssr_top/ssr_top.v
	@rm -f $(HANDOFF)/MANIFEST.tsv
	$(PYTHON) scripts/manifest.py --base $(HANDOFF) --out $(HANDOFF)/MANIFEST.tsv \
	    $(foreach level,ssr_tile ssr_top,--build $(level) '$(HANDOFF_BUILD_$(level))') \
	    $(foreach entry,$(handoff_list),--file $(subst |, ,$(entry)))

# make handoff delivers release 2.3. Each release's hand-off starts from an
# empty folder, because the copies are made by date.
ifneq ($(filter 2.0 2.1 2.3,$(RELEASE)),)
handoff:
	rm -rf $(HANDOFF)
	$(MAKE) handoff-files
else
handoff:
	$(MAKE) $(r23_vars) handoff
endif

# ------------------------------------------------------------------------------
# Timing view against flat timing
# ------------------------------------------------------------------------------

# The top's SS and FF views are read at the slews and loads of the flat run
# of their corner in the release's func_on mode file, arc by arc, and must
# agree with it within VIEWS_BOUND ps. The first session of each corner only
# records the slews that the input drivers give.
VIEWS         ?= $(BUILD)/views
VIEWS_BOUND   := 5
VIEWS_CORNERS := SS FF
SS_VIEW_LIB   := $(FLAT_TOP)/ssr_top.lib
FF_VIEW_LIB   := $(FLAT_TOP)/ssr_top_ff.lib

views_env = FLOW_HOME=$(FLOW_HOME) CORNER=$(1) MODE=func_on SDC=$(SDC_DIR)/ssr_top_func_on.sdc TILE_RESULTS=$(BUILD)/ssr_tile \
            TOP_RESULTS=$(FLAT_TOP) SLEWS=$(VIEWS)/$(1)/slews.tcl ARCS=$(VIEWS)/$(1)/flat_arcs.tsv

define views_corner
$(VIEWS)/$(1)/flat_arcs.tsv: $(FLAT_TOP)/final.v $(BUILD)/ssr_tile/final.v $(FLAT_TOP)/final.spef \
                             $(BUILD)/ssr_tile/final.spef flow/liberty_check.tcl $(ssr_top_SDC_FILES)
	@mkdir -p $$(@D)
	$(call views_env,$(1)) STEP=slews $$(STA) -threads $$(PNR_THREADS) -exit -no_splash flow/liberty_check.tcl \
	    > $(VIEWS)/$(1)/slews.log 2>&1 || { tail -20 $(VIEWS)/$(1)/slews.log; exit 1; }
	$(call views_env,$(1)) STEP=arcs $$(STA) -threads $$(PNR_THREADS) -exit -no_splash flow/liberty_check.tcl \
	    > $(VIEWS)/$(1)/arcs.log 2>&1 || { tail -20 $(VIEWS)/$(1)/arcs.log; exit 1; }

.PHONY: check-views-$(1)
check-views-$(1): $(VIEWS)/$(1)/flat_arcs.tsv $($(1)_VIEW_LIB) scripts/liberty_check.py
	$$(PYTHON) scripts/liberty_check.py $($(1)_VIEW_LIB) $(VIEWS)/$(1)/flat_arcs.tsv \
	    --bound $(VIEWS_BOUND) --report $(VIEWS)/$(1)/compare.tsv
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

.PHONY: check-views
check-views: $(addprefix check-views-,$(VIEWS_CORNERS))

# ------------------------------------------------------------------------------
# Tile power by row
# ------------------------------------------------------------------------------

# The top's bench gives every tile row its own activity. The tile's power and
# IR checks run once for each row, and the top's IR analysis must count at
# least the most active row's power.
TILE_CONFIG_2.0   := signoff/ssr_tile_gated.toml
TILE_POWER_IN_2.0 := signoff/ssr_top_gated.toml
TILE_CONFIG_2.1   := signoff/ssr_tile_spares.toml
TILE_POWER_IN_2.1 := signoff/ssr_top_spares.toml
TILE_DESIGN_2.1   := designs/ssr_tile_spares.json
TILE_CONFIG_2.3   := signoff/ssr_tile_2_3.toml
TILE_POWER_IN_2.3 := signoff/ssr_top_2_3.toml
TILE_DESIGN_2.3   := designs/ssr_tile_spares.json
TILE_CONFIG       := $(or $(TILE_CONFIG_$(RELEASE)),signoff/ssr_tile.toml)
TILE_DESIGN       := $(or $(TILE_DESIGN_$(RELEASE)),designs/ssr_tile.json)
TILE_POWER_IN     := $(or $(TILE_POWER_IN_$(RELEASE)),signoff/ssr_top_tile_1_0.toml)
.PHONY: power-rows
power-rows: layout-tile
	$(PYTHON) scripts/tile_row_power.py --out $(BUILD)/power_rows --jobs 4 --config $(TILE_CONFIG) --design $(TILE_DESIGN) \
	    --against $(TILE_POWER_IN)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Each release from 2.0 is built and signed off by a second make in its own
# folder: both levels from the sources to GDS, the sign-off command on the
# tile and then the top, whose levels check reads the tile's report, the
# project's own checks, and last the hand-off. Release 1.0 keeps its own
# target, which reads the release 1.0 tile's report.
gated_vars = BUILD=$(GATED) RELEASE=2.0 FLAT_MODES="$(FLAT_MODES) scan_enable" \
             xprop_bench="$(addprefix $(GATED)/eco/src/tests/,ssr_host.sv ssr_xprop_tb.sv)" \
             iso_bench="$(addprefix $(GATED)/eco/src/tests/,cases/ssr_tile_off.sv ssr_host.sv ssr_iso_tb.sv)"
spares_vars = BUILD=$(SPARES) RELEASE=2.1 FLAT_MODES="$(FLAT_MODES) scan_enable" \
              xprop_bench="$(addprefix $(SPARES)/eco/src/tests/,ssr_host.sv ssr_xprop_tb.sv)" \
              iso_bench="$(addprefix $(SPARES)/eco/src/tests/,cases/ssr_tile_off.sv ssr_host.sv ssr_iso_tb.sv)"
r23_vars    = BUILD=$(R23) RELEASE=2.3 FLAT_MODES="$(FLAT_MODES) scan_enable" \
              xprop_bench="$(addprefix $(R23)/eco/src/tests/,ssr_host.sv ssr_xprop_tb.sv)" \
              iso_bench="$(addprefix $(R23)/eco/src/tests/,cases/ssr_tile_off.sv ssr_host.sv ssr_iso_tb.sv)"

.PHONY: signoff layout-2.0 layout-2.1 layout-2.3 release-2.0 release-2.1 release-2.3 signoff-release-1.0 \
        signoff-release-2.0 signoff-release-2.1
signoff:
	$(MAKE) $(r23_vars) release-2.3

layout-2.0:
	$(MAKE) $(gated_vars) layout-tile layout-top

layout-2.1:
	$(MAKE) $(spares_vars) layout-tile layout-top

layout-2.3:
	$(MAKE) $(r23_vars) layout-tile layout-top

signoff-release-2.0:
	$(MAKE) $(gated_vars) release-2.0

ifeq ($(RELEASE),2.0)
release-2.0: layout-tile layout-top
	signoff run signoff/ssr_tile_gated.toml --out $(SIGNOFF_OUT_ssr_tile)
	signoff run signoff/ssr_top_gated.toml  --out $(SIGNOFF_OUT_ssr_top)
	$(MAKE) -j4 checks check-flat check-views check-place-tile check-tile check-top power-rows
	$(MAKE) equiv-tile equiv-top check-gating-proof check-gates check-gate-mutants
	$(MAKE) check-capture check-capture-fault
	$(MAKE) handoff
endif

signoff-release-2.1:
	$(MAKE) $(spares_vars) release-2.1

ifeq ($(RELEASE),2.1)
release-2.1: layout-tile layout-top
	signoff run signoff/ssr_tile_spares.toml --out $(SIGNOFF_OUT_ssr_tile)
	signoff run signoff/ssr_top_spares.toml  --out $(SIGNOFF_OUT_ssr_top)
	$(MAKE) -j4 checks check-flat check-views check-place-tile check-tile check-top power-rows check-spares
	$(MAKE) equiv-tile equiv-top check-gating-proof check-gates check-gate-mutants check-spares-fault
	$(MAKE) check-capture check-capture-fault
	$(MAKE) handoff
endif

# Release 2.3 adds the runs of the ABORTED and RAIL_LOST tests, and shows the
# RAIL_LOST test failing on the release 2.2 RTL.
ifeq ($(RELEASE),2.3)
release-2.3: layout-tile layout-top
	signoff run signoff/ssr_tile_2_3.toml --out $(SIGNOFF_OUT_ssr_tile)
	signoff run signoff/ssr_top_2_3.toml  --out $(SIGNOFF_OUT_ssr_top)
	$(MAKE) -j4 checks check-flat check-views check-place-tile check-tile check-top power-rows check-spares
	$(MAKE) equiv-tile equiv-top check-gating-proof check-gates check-gates-fault check-gate-mutants \
	    check-spares-fault check-aborted-bench check-aborted-mutants check-rail-bench check-rail-bench-2.2
	$(MAKE) check-capture check-capture-fault
	$(MAKE) handoff
endif

# The README pictures, the routed top beside one routed tile.
.PHONY: readme-picture-2.0 readme-picture-2.1 readme-picture-2.3
readme-picture-2.0: layout-2.0 scripts/readme_picture.py
	$(PYTHON) scripts/readme_picture.py --top $(GATED)/ssr_top/final.png --tile $(GATED)/ssr_tile/final.png \
	    --out runs/img/release-2.0-layout.png

readme-picture-2.1: layout-2.1 scripts/readme_picture.py
	$(PYTHON) scripts/readme_picture.py --top $(SPARES)/ssr_top/final.png --tile $(SPARES)/ssr_tile/final.png \
	    --out runs/img/release-2.1-layout.png

readme-picture-2.3: layout-2.3 scripts/readme_picture.py
	$(PYTHON) scripts/readme_picture.py --top $(R23)/ssr_top/final.png --tile $(R23)/ssr_tile/final.png \
	    --out runs/img/release-2.3-layout.png

signoff-release-1.0: layout-tile layout-top
	signoff run signoff/ssr_tile.toml --out $(SIGNOFF_OUT_ssr_tile)
	signoff run signoff/ssr_top.toml  --out $(SIGNOFF_OUT_ssr_top)

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)/ssr_tile $(BUILD)/ssr_top

FORCE:
