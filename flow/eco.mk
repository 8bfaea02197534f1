# ==============================================================================
# eco.mk    STATUS.IDLE change on the released top
# ==============================================================================

# The STATUS.IDLE ECO on the release 1.0 top. The Makefile no longer
# includes this file (README, releases). It reads the patched sources of
# flow/sources.mk.
ECO_TOP         := $(ECO)/ssr_top
ssr_top_ECO_RTL := $(call eco_copy,$(ssr_top_RTL))

.PHONY: eco-synth eco-equiv eco-layout eco-views eco

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The same synthesis as the release, on the patched copy. Its netlist is the
# one that the ECO netlist is proved against.
eco_synth_command = $(call synthesize,ssr_top,$(ssr_top_SYNTH_SDC),$(ECO_TOP),$(ssr_top_ECO_RTL),$(ssr_top_SYNTH_EXTRA))

$(ECO_TOP)/synth.hash: $(ssr_top_VIEWS) $(ECO_SRC)/applied FORCE
	$(call stamp,$(eco_synth_command) $(SYNTH_VERSION),$(ssr_top_ECO_RTL) $(ssr_top_SDC_FILES) $(ssr_top_VIEWS) $(SYNTH_SCRIPT) tools/tools.mk)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.hash
	$(eco_synth_command) > $(ECO_TOP)/synth.log 2>&1 || { tail -20 $(ECO_TOP)/synth.log; exit 1; }
	@$(call synth_summary,$(ECO_TOP))

eco-synth: $(ECO_TOP)/synth.v

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The patched synthesis is proved against the patched RTL, as the release's
# synthesis is, and the ECO netlist, scan included, against the same RTL.
ssr_top_ECO_EQUIV_EXTRA := -stages $(ECO_TOP)/stages -blackbox ssr_tile -macro_lib $(TILE_LIB)

# eco_prove(netlist, work)
eco_prove = $(call prove,ssr_top,$(1),$(2),$(ssr_top_CLOCKS),$(ssr_top_ECO_RTL),$(ssr_top_ECO_EQUIV_EXTRA))

$(ECO_TOP)/equiv_synth.pass: $(ECO_TOP)/synth.v $(ECO_SRC)/applied $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@rm -f $@
	$(call eco_prove,$<,$(ECO_TOP)/equiv_synth) > $(ECO_TOP)/equiv_synth.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/equiv_synth.log; exit 1; }
	@$(call equiv_summary,$(ECO_TOP)/equiv_synth.log) | tee $@

$(ECO_TOP)/equiv_final.pass: $(ECO_TOP)/final.v $(ECO_SRC)/applied $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@rm -f $@
	$(call eco_prove,$<,$(ECO_TOP)/equiv_final) > $(ECO_TOP)/equiv_final.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/equiv_final.log; exit 1; }
	@$(call equiv_summary,$(ECO_TOP)/equiv_final.log) | tee $@

eco-equiv: $(ECO_TOP)/equiv_synth.pass $(ECO_TOP)/equiv_final.pass

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

# One router session on the released top's final database. It adds the
# change's cells in free sites, routes the changed nets and refills, and
# writes the same final files as the release's finish stage.
eco_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=ssr_top START=$(top) RESULTS=$(ECO_TOP) \
          THREADS=$(PNR_THREADS) SDC=$(ssr_top_PLACE_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)

$(ECO_TOP)/final.hash: $(top)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) eco flow/eco_idle.tcl $(repair_corners),$(top)/final.hash flow/eco_idle.tcl $(call flow_common,ssr_top))

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/eco_cells.txt &: $(ECO_TOP)/final.hash
	@mkdir -p $(ECO_TOP)
	$(eco_env) CORNERS="$(repair_corners)" $(PNR) $(PNR_FLAGS) flow/eco_idle.tcl > $(ECO_TOP)/eco.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	@grep -hE '^eco' $(ECO_TOP)/eco.log || true

$(ECO_TOP)/gds.hash: $(ECO_TOP)/final.def FORCE
	$(call stamp,gds $(kit_lefs) $(TILE_LEF) $(kit_gds),$(ECO_TOP)/final.hash $(tile)/final.gds flow/stream_gds.py)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.hash
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(ECO_TOP)/final.def -rd out=$@ -rd top=ssr_top \
	    -rd tech=$(kit)/KLayout/asap7.lyt -rd lefs="$(kit_lefs) $(abspath $(TILE_LEF))" -rd cell_gds="$(kit_gds) $(tile)/final.gds" \
	    > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# ECO views and pictures
# ------------------------------------------------------------------------------

ECO_VIEWS := $(ECO_TOP)/ssr_top.lef $(ECO_TOP)/ssr_top.lib $(ECO_TOP)/ssr_top_tt.lib $(ECO_TOP)/ssr_top_ff.lib

eco_stage = $(eco_env) CORNERS="$(or $(2),SS)" VIEW=$(3) $(PNR) $(PNR_FLAGS) $(1) > $(ECO_TOP)/$(4).log 2>&1 \
            || { tail -20 $(ECO_TOP)/$(4).log; exit 1; }

$(ECO_TOP)/abstract.hash: $(ECO_TOP)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) abstract,$(ECO_TOP)/final.hash flow/abstract_ssr_top.tcl $(call flow_common,ssr_top))

$(ECO_TOP)/ssr_top.lef: $(ECO_TOP)/abstract.hash
	$(call eco_stage,flow/abstract_ssr_top.tcl,,$@,abstract)

# eco_view(corner, file): one session a corner, as for the release
define eco_view
$(ECO_TOP)/view_$(1).hash: $(ECO_TOP)/final.odb FORCE
	$$(call stamp,$$(PNR_VERSION) view $(1) $(2),$(ECO_TOP)/final.hash flow/timing_view.tcl $$(call flow_common,ssr_top))

$(2): $(ECO_TOP)/view_$(1).hash
	$$(call eco_stage,flow/timing_view.tcl,$(1),$(2),view_$(1))
endef

$(eval $(call eco_view,SS,$(ECO_TOP)/ssr_top.lib))
$(eval $(call eco_view,TT,$(ECO_TOP)/ssr_top_tt.lib))
$(eval $(call eco_view,FF,$(ECO_TOP)/ssr_top_ff.lib))

$(ECO_TOP)/picture.hash: $(ECO_TOP)/final.def FORCE
	$(call stamp,picture final,$(ECO_TOP)/final.hash flow/picture.tcl flow/picture_eco.tcl)

# The region picture highlights the new cells, which needs the GUI, so it
# runs on an offscreen display and exits by itself.
eco_picture_env = STAGE=final LEVEL=ssr_top RESULTS=$(ECO_TOP) TILE_LEF=$(TILE_LEF) FLOW_HOME=$(FLOW_HOME) \
                  QT_QPA_PLATFORM=offscreen

$(ECO_TOP)/final.png $(ECO_TOP)/eco_region.png &: $(ECO_TOP)/picture.hash $(ECO_TOP)/eco_cells.txt
	$(eco_picture_env) $(OPENROAD) -exit -no_splash flow/picture.tcl > $(ECO_TOP)/picture.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/picture.log; exit 1; }
	$(eco_picture_env) $(OPENROAD) -gui -no_splash flow/picture_eco.tcl > $(ECO_TOP)/picture_eco.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/picture_eco.log; exit 1; }

eco-layout: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds $(ECO_TOP)/final.png $(ECO_VIEWS)
eco-views:  $(ECO_VIEWS)

# ------------------------------------------------------------------------------
# Own checks on the ECO
# ------------------------------------------------------------------------------

# The release's checks, run on the patched RTL and the ECO netlist in their
# own folders: unknowns after reset, isolation, scan shift, SLVT share, flat
# timing in every mode and corner, and the ECO views against flat timing.
# The X-after-reset bench reads STATUS whole and the isolation bench sorts
# every register into a group, so both run from the patched copy.
eco_check_vars = CHECKS=$(ECO)/checks ssr_top_CHECK_NETLIST=$(ECO_TOP)/final.v \
                 xprop_bench="$(ECO_SRC)/tests/ssr_host.sv $(ECO_SRC)/tests/ssr_xprop_tb.sv" \
                 iso_bench="$(addprefix $(ECO_SRC)/tests/,cases/ssr_tile_off.sv ssr_host.sv ssr_iso_tb.sv)" \
                 ssr_top_SCAN_NETLIST=$(ECO_TOP)/final.v ssr_top_CHECK_RTL="$(ssr_top_ECO_RTL)" \
                 FLAT_TOP=$(ECO_TOP) FLAT_DIR=$(ECO)/flat VIEWS=$(ECO)/views

.PHONY: eco-checks
eco-checks: eco-layout $(ECO_SRC)/applied
	$(MAKE) -j4 check-xprop check-iso check-shift check-slvt check-flat check-views $(eco_check_vars)
