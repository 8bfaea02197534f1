# ==============================================================================
# eco_scan.mk    Test mode change on the release 1.1 top
# ==============================================================================

# The Makefile no longer includes this file (README, releases).
# Release 1.2 starts from the routed top of the STATUS.IDLE change. The RTL
# and the patched copy of release 1.1 stay as they are, so the script is the
# whole change.
SCAN     := $(BUILD)/eco_scan
SCAN_TOP := $(SCAN)/ssr_top

SCAN_SDC := constraints/ssr_top_scan_enable.sdc

.PHONY: scan-layout scan-views scan-equiv scan-checks

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

# The session times in the scan_enable mode, which holds the new SE, SI and
# scan_en paths. The views and pictures read the functional SDC, as for the
# release.
scan_env = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=ssr_top START=$(ECO_TOP) RESULTS=$(SCAN_TOP) \
           THREADS=$(PNR_THREADS) SDC=$(ssr_top_PLACE_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)

$(SCAN_TOP)/final.hash: $(ECO_TOP)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) eco flow/eco_scan.tcl $(repair_corners),$(ECO_TOP)/final.hash flow/eco_scan.tcl $(SCAN_SDC) $(call flow_common,ssr_top))

$(SCAN_TOP)/final.odb $(SCAN_TOP)/final.def $(SCAN_TOP)/final.v $(SCAN_TOP)/final.spef $(SCAN_TOP)/eco_cells.txt \
$(SCAN_TOP)/scan_chains.txt &: $(SCAN_TOP)/final.hash
	@mkdir -p $(SCAN_TOP)
	$(scan_env) SDC=$(SCAN_SDC) CORNERS="$(repair_corners)" $(PNR) $(PNR_FLAGS) flow/eco_scan.tcl > $(SCAN_TOP)/eco.log 2>&1 \
	    || { tail -20 $(SCAN_TOP)/eco.log; exit 1; }
	@sed -n '/^eco: summary/,$$p' $(SCAN_TOP)/eco.log

$(SCAN_TOP)/gds.hash: $(SCAN_TOP)/final.def FORCE
	$(call stamp,gds $(kit_lefs) $(TILE_LEF) $(kit_gds),$(SCAN_TOP)/final.hash $(tile)/final.gds flow/stream_gds.py)

$(SCAN_TOP)/final.gds: $(SCAN_TOP)/gds.hash
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=$(SCAN_TOP)/final.def -rd out=$@ -rd top=ssr_top \
	    -rd tech=$(kit)/KLayout/asap7.lyt -rd lefs="$(kit_lefs) $(abspath $(TILE_LEF))" -rd cell_gds="$(kit_gds) $(tile)/final.gds" \
	    > $(SCAN_TOP)/gds.log 2>&1 || { tail -20 $(SCAN_TOP)/gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Views and pictures
# ------------------------------------------------------------------------------

SCAN_VIEWS := $(SCAN_TOP)/ssr_top.lef $(SCAN_TOP)/ssr_top.lib $(SCAN_TOP)/ssr_top_tt.lib $(SCAN_TOP)/ssr_top_ff.lib

scan_stage = $(scan_env) CORNERS="$(or $(2),SS)" VIEW=$(3) $(PNR) $(PNR_FLAGS) $(1) > $(SCAN_TOP)/$(4).log 2>&1 \
             || { tail -20 $(SCAN_TOP)/$(4).log; exit 1; }

$(SCAN_TOP)/abstract.hash: $(SCAN_TOP)/final.odb FORCE
	$(call stamp,$(PNR_VERSION) abstract,$(SCAN_TOP)/final.hash flow/abstract_ssr_top.tcl $(call flow_common,ssr_top))

$(SCAN_TOP)/ssr_top.lef: $(SCAN_TOP)/abstract.hash
	$(call scan_stage,flow/abstract_ssr_top.tcl,,$@,abstract)

# scan_view(corner, file): one session a corner
define scan_view
$(SCAN_TOP)/view_$(1).hash: $(SCAN_TOP)/final.odb FORCE
	$$(call stamp,$$(PNR_VERSION) view $(1) $(2),$(SCAN_TOP)/final.hash flow/timing_view.tcl $$(call flow_common,ssr_top))

$(2): $(SCAN_TOP)/view_$(1).hash
	$$(call scan_stage,flow/timing_view.tcl,$(1),$(2),view_$(1))
endef

$(eval $(call scan_view,SS,$(SCAN_TOP)/ssr_top.lib))
$(eval $(call scan_view,TT,$(SCAN_TOP)/ssr_top_tt.lib))
$(eval $(call scan_view,FF,$(SCAN_TOP)/ssr_top_ff.lib))

$(SCAN_TOP)/picture.hash: $(SCAN_TOP)/final.def FORCE
	$(call stamp,picture final,$(SCAN_TOP)/final.hash flow/picture.tcl flow/picture_eco.tcl)

scan_picture_env = STAGE=final LEVEL=ssr_top RESULTS=$(SCAN_TOP) TILE_LEF=$(TILE_LEF) FLOW_HOME=$(FLOW_HOME) \
                   QT_QPA_PLATFORM=offscreen

$(SCAN_TOP)/final.png $(SCAN_TOP)/eco_region.png &: $(SCAN_TOP)/picture.hash $(SCAN_TOP)/eco_cells.txt
	$(scan_picture_env) $(OPENROAD) -exit -no_splash flow/picture.tcl > $(SCAN_TOP)/picture.log 2>&1 \
	    || { tail -20 $(SCAN_TOP)/picture.log; exit 1; }
	$(scan_picture_env) $(OPENROAD) -gui -no_splash flow/picture_eco.tcl > $(SCAN_TOP)/picture_eco.log 2>&1 \
	    || { tail -20 $(SCAN_TOP)/picture_eco.log; exit 1; }

scan-layout: $(SCAN_TOP)/final.odb $(SCAN_TOP)/final.gds $(SCAN_TOP)/final.png $(SCAN_VIEWS)
scan-views:  $(SCAN_VIEWS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The RTL does not change, so the ECO netlist is proved against the patched
# RTL of release 1.1, with scan_en at 0 as for every layout netlist. The two
# scan flip-flops have names of their own, so that the frozen check counts
# each as a removed and an added cell. The proof reads a copy in which they
# take the synthesized registers' names again, because registers are paired
# by name, and the copy must hold each exactly once.
scan_renames := u_flush.open_q_scan=u_flush.open_q\$$_SDFF_PP0_ u_flush.idle_q_scan=u_flush.idle_q\$$_SDFF_PP1_

$(SCAN_TOP)/equiv_names.v: $(SCAN_TOP)/final.v
	cp $< $@.new
	@for pair in $(scan_renames); do \
	    new=$${pair%%=*}; old=$${pair#*=}; \
	    count=$$(grep -c -F "\\$$new " $@.new); \
	    if [ "$$count" != 1 ]; then echo "FAIL: $$new stands $$count times in $<"; rm -f $@.new; exit 1; fi; \
	    sed -i "s/\\\\$$new /\\\\$$old /" $@.new; \
	done
	mv -f $@.new $@

$(SCAN_TOP)/equiv_final.pass: $(SCAN_TOP)/equiv_names.v $(ECO_SRC)/applied $(EQUIV_SCRIPT) $(EQUIV_JOB)
	@rm -f $@
	$(call eco_prove,$<,$(SCAN_TOP)/equiv_final) > $(SCAN_TOP)/equiv_final.log 2>&1 \
	    || { tail -5 $(SCAN_TOP)/equiv_final.log; exit 1; }
	@$(call equiv_summary,$(SCAN_TOP)/equiv_final.log) | tee $@

scan-equiv: $(SCAN_TOP)/equiv_final.pass

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# The release's checks on the ECO netlist, in their own folders, with the
# chain report of the ECO and the scan_enable mode in flat timing.
scan_check_vars = CHECKS=$(SCAN)/checks ssr_top_CHECK_NETLIST=$(SCAN_TOP)/final.v \
                  xprop_bench="$(ECO_SRC)/tests/ssr_host.sv $(ECO_SRC)/tests/ssr_xprop_tb.sv" \
                  iso_bench="$(addprefix $(ECO_SRC)/tests/,cases/ssr_tile_off.sv ssr_host.sv ssr_iso_tb.sv)" \
                  ssr_top_SCAN_NETLIST=$(SCAN_TOP)/final.v ssr_top_SCAN_CHAINS=$(SCAN_TOP)/scan_chains.txt \
                  ssr_top_CHECK_RTL="$(ssr_top_ECO_RTL)" FLAT_TOP=$(SCAN_TOP) FLAT_DIR=$(SCAN)/flat \
                  FLAT_MODES="$(FLAT_MODES) scan_enable" VIEWS=$(SCAN)/views

scan-checks: scan-layout $(ECO_SRC)/applied
	$(MAKE) -j4 check-xprop check-iso check-shift check-slvt check-flat check-views $(scan_check_vars)

# ------------------------------------------------------------------------------
# README picture
# ------------------------------------------------------------------------------

# The release's top beside its tile, committed under runs/img.
.PHONY: readme-picture
readme-picture: $(SCAN_TOP)/final.png $(tile)/final.png scripts/readme_picture.py
	$(PYTHON) scripts/readme_picture.py --top $(SCAN_TOP)/final.png --tile $(tile)/final.png \
	    --out runs/img/release-1.2-layout.png
