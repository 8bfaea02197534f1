# ==============================================================================
# aborted.mk    STATUS.ABORTED change on the release 2.1 top
# ==============================================================================

# The Makefile no longer includes this file (README, releases).
# Release 2.2 is release 2.1 with STATUS.ABORTED. Its patches in eco/aborted
# apply to a copy of the sources after the IDLE and the gating patches.
ABORTED         := $(BUILD)/aborted
ABORTED_SRC     := $(ABORTED)/src
ABORTED_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard gating/*.patch)) \
                   $(sort $(wildcard eco/aborted/*.patch))

aborted_sources := $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*.sv tests/cases/*.sv)

.PHONY: aborted-src

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ABORTED_SRC)/patch.hash: FORCE
	$(call stamp,aborted sources,$(ABORTED_PATCHES) $(aborted_sources))

$(ABORTED_SRC)/applied: $(ABORTED_SRC)/patch.hash
	@rm -rf $(ABORTED_SRC)/rtl $(ABORTED_SRC)/model $(ABORTED_SRC)/tb $(ABORTED_SRC)/tests
	@mkdir -p $(ABORTED_SRC)
	cp -r rtl model tb tests $(ABORTED_SRC)/
	@for patch in $(ABORTED_PATCHES); do \
	    echo "patch $$patch"; patch -p1 -s -d $(ABORTED_SRC) < $$patch || exit 1; \
	done
	@touch $@

aborted-src: $(ABORTED_SRC)/applied

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same synthesis as the release, on the patched copy. Its netlist is the
# one that the ECO netlist is proved against.
ABORTED_TOP         := $(ABORTED)/ssr_top
ssr_top_ABORTED_RTL := $(patsubst $(ECO_SRC)/%,$(ABORTED_SRC)/%,$(ssr_top_RTL))

aborted_synth_command = $(call synthesize,ssr_top,$(ssr_top_SYNTH_SDC),$(ABORTED_TOP),$(ssr_top_ABORTED_RTL),$(ssr_top_SYNTH_EXTRA))

$(ABORTED_TOP)/synth.hash: $(ssr_top_VIEWS) $(ABORTED_SRC)/applied FORCE
	$(call stamp,$(aborted_synth_command) $(SYNTH_VERSION),$(ssr_top_ABORTED_RTL) $(ssr_top_SDC_FILES) $(ssr_top_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk)

$(ABORTED_TOP)/synth.v: $(ABORTED_TOP)/synth.hash
	$(aborted_synth_command) > $(ABORTED_TOP)/synth.log 2>&1 || { tail -20 $(ABORTED_TOP)/synth.log; exit 1; }
	@$(call synth_summary,$(ABORTED_TOP))

# ------------------------------------------------------------------------------
# ECO on the routed release 2.1 top
# ------------------------------------------------------------------------------

# One router session on the release 2.1 top's final database. It wires the
# change from the spares, routes the changed nets and writes the same final
# files as the release's finish stage. No cell is added, moved or removed.
aborted_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=ssr_top START=$(top) RESULTS=$(ABORTED_TOP) \
              THREADS=$(PNR_THREADS) SDC=$(ssr_top_PLACE_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)

$(ABORTED_TOP)/final.hash: $(top)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) eco flow/eco_aborted.tcl $(repair_corners),$(top)/final.hash flow/eco_aborted.tcl $(call flow_common,ssr_top))

$(ABORTED_TOP)/final.odb $(ABORTED_TOP)/final.def $(ABORTED_TOP)/final.v $(ABORTED_TOP)/final.spef \
$(ABORTED_TOP)/eco_spares.txt $(ABORTED_TOP)/scan_chains.txt &: $(ABORTED_TOP)/final.hash
	@mkdir -p $(ABORTED_TOP)
	$(aborted_env) CORNERS="$(repair_corners)" $(PNR) $(PNR_FLAGS) flow/eco_aborted.tcl > $(ABORTED_TOP)/eco.log 2>&1 \
	    || { tail -20 $(ABORTED_TOP)/eco.log; exit 1; }
	@sed -n '/^eco: summary/,$$p' $(ABORTED_TOP)/eco.log

$(ABORTED_TOP)/gds.hash: $(ABORTED_TOP)/final.def FORCE
	$(call stamp,gds $(kit_lefs) $(TILE_LEF) $(kit_gds),$(ABORTED_TOP)/final.hash $(tile)/final.gds flow/stream_gds.py)

$(ABORTED_TOP)/final.gds: $(ABORTED_TOP)/gds.hash
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(ABORTED_TOP)/final.def -rd out=$@ -rd top=ssr_top \
	    -rd tech=$(kit)/KLayout/asap7.lyt -rd lefs="$(kit_lefs) $(abspath $(TILE_LEF))" -rd cell_gds="$(kit_gds) $(tile)/final.gds" \
	    > $(ABORTED_TOP)/gds.log 2>&1 || { tail -20 $(ABORTED_TOP)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# ECO views and picture
# ------------------------------------------------------------------------------

ABORTED_VIEWS := $(ABORTED_TOP)/ssr_top.lef $(ABORTED_TOP)/ssr_top.lib $(ABORTED_TOP)/ssr_top_tt.lib \
                 $(ABORTED_TOP)/ssr_top_ff.lib

aborted_stage = $(aborted_env) CORNERS="$(or $(2),SS)" VIEW=$(3) $(4) $(PNR) $(PNR_FLAGS) $(1) \
                > $(ABORTED_TOP)/$(5).log 2>&1 || { tail -20 $(ABORTED_TOP)/$(5).log; exit 1; }

$(ABORTED_TOP)/abstract.hash: $(ABORTED_TOP)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) abstract,$(ABORTED_TOP)/final.hash flow/abstract_ssr_top.tcl $(call flow_common,ssr_top))

$(ABORTED_TOP)/ssr_top.lef: $(ABORTED_TOP)/abstract.hash
	$(call aborted_stage,flow/abstract_ssr_top.tcl,,$@,,abstract)

# aborted_view(corner, file): one session a corner, with the view hook of the
# release's top views
define aborted_view
$(ABORTED_TOP)/view_$(1).hash: $(ABORTED_TOP)/final.odb FORCE
	$$(call stamp,$$(PNR_VERSION) view $(1) $(2) $(VIEW_HOOK),$(ABORTED_TOP)/final.hash flow/timing_view.tcl $(VIEW_HOOK) $$(call flow_common,ssr_top))

$(2): $(ABORTED_TOP)/view_$(1).hash
	$$(call aborted_stage,flow/timing_view.tcl,$(1),$(2),VIEW_HOOK=$(VIEW_HOOK),view_$(1))
endef

$(eval $(call aborted_view,SS,$(ABORTED_TOP)/ssr_top.lib))
$(eval $(call aborted_view,TT,$(ABORTED_TOP)/ssr_top_tt.lib))
$(eval $(call aborted_view,FF,$(ABORTED_TOP)/ssr_top_ff.lib))

$(ABORTED_TOP)/picture.hash: $(ABORTED_TOP)/final.def FORCE
	$(call stamp,picture final,$(ABORTED_TOP)/final.hash flow/picture.tcl)

$(ABORTED_TOP)/final.png: $(ABORTED_TOP)/picture.hash
	STAGE=final LEVEL=ssr_top RESULTS=$(ABORTED_TOP) TILE_LEF=$(TILE_LEF) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ABORTED_TOP)/picture.log 2>&1 \
	    || { tail -20 $(ABORTED_TOP)/picture.log; exit 1; }

.PHONY: aborted-synth aborted-layout aborted-views
aborted-synth:  $(ABORTED_TOP)/synth.v
aborted-layout: $(ABORTED_TOP)/final.odb $(ABORTED_TOP)/final.gds $(ABORTED_TOP)/final.png $(ABORTED_VIEWS)
aborted-views:  $(ABORTED_VIEWS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The patched synthesis and the ECO netlist are proved against the patched
# RTL. The two spare flip-flops keep their base names in the layout, so the
# proof reads a copy in which they take the synthesized registers' names,
# because registers are paired by name.
aborted_renames := spare_control_clk_cfg_flop_0=u_control.abort_clear_q\$$_SDFF_PP0_ \
                   spare_west_north_clk_core_flop_0=u_control.aborted\$$_SDFFE_PP0P_
aborted_prove    = $(call prove,ssr_top,$(1),$(2),$(ssr_top_CLOCKS),$(ssr_top_ABORTED_RTL),-stages $(ABORTED_TOP)/stages -blackbox ssr_tile -macro_lib $(TILE_LIB))

$(ABORTED_TOP)/equiv_names.v: $(ABORTED_TOP)/final.v
	cp $< $@.new
	@for pair in $(aborted_renames); do \
	    new=$${pair%%=*}; old=$${pair#*=}; \
	    count=$$(grep -c -E "^ *[A-Za-z0-9_]+ $$new " $@.new); \
	    if [ "$$count" != 1 ]; then echo "FAIL: $$new stands $$count times in $<"; rm -f $@.new; exit 1; fi; \
	    sed -i -E "s/^( *[A-Za-z0-9_]+ )$$new /\1\\\\$$old /" $@.new; \
	done
	mv -f $@.new $@

$(ABORTED_TOP)/equiv_synth.pass: $(ABORTED_TOP)/synth.v $(ABORTED_SRC)/applied $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@rm -f $@
	$(call aborted_prove,$<,$(ABORTED_TOP)/equiv_synth) > $(ABORTED_TOP)/equiv_synth.log 2>&1 \
	    || { tail -5 $(ABORTED_TOP)/equiv_synth.log; exit 1; }
	@$(call equiv_summary,$(ABORTED_TOP)/equiv_synth.log) | tee $@

$(ABORTED_TOP)/equiv_final.pass: $(ABORTED_TOP)/equiv_names.v $(ABORTED_SRC)/applied $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@rm -f $@
	$(call aborted_prove,$<,$(ABORTED_TOP)/equiv_final) > $(ABORTED_TOP)/equiv_final.log 2>&1 \
	    || { tail -5 $(ABORTED_TOP)/equiv_final.log; exit 1; }
	@$(call equiv_summary,$(ABORTED_TOP)/equiv_final.log) | tee $@

.PHONY: aborted-equiv
aborted-equiv: $(ABORTED_TOP)/equiv_synth.pass $(ABORTED_TOP)/equiv_final.pass
