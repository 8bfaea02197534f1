# ==============================================================================
# gates.mk    Clock gates, clock slew and gated leaves
# ==============================================================================

GATES        := $(CHECKS)/gates
GATE_LEVELS  := ssr_tile ssr_top
GATE_CORNERS := SS TT FF

.PHONY: check-gates check-gates-fault

# The top is read from the layout under sign-off, which FLAT_TOP names.
gate_results = $(if $(filter ssr_top,$(1)),$(FLAT_TOP),$(BUILD)/$(1))

# Mode files that take the clock transition target must set a clock path limit.
gate_limit_needed = $(if $(filter constraints/ssr_clock_transition.sdc,$($(1)_SDC_FILES)),1,0)

# Placement and leaves need no timing and no mode, so they run once, in the
# level's first mode at the slow corner.
gate_parts = $(if $(filter SS-$(firstword $($(1)_MODES)),$(3)-$(2)),distance leaves slew,slew)

# gate_session(level, mode, corner, sdc, results, parts, limit needed, log):
# one router session on one mode and corner of a level's final database
gate_session = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) RESULTS=$(5) \
               PARTS="$(6)" REQUIRE_CLOCK_LIMIT=$(7) THREADS=$(PNR_THREADS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
               $(PNR) $(PNR_FLAGS) flow/check_gates.tcl > $(8) 2>&1

# ------------------------------------------------------------------------------
# Every mode at every corner
# ------------------------------------------------------------------------------

# gate_run(level, mode, corner): one session, whose slew line must name its
# level, mode and corner. Each session adds its result to the shell's status.
define gate_run
	$(call gate_session,$(1),$(2),$(3),$(SDC_DIR)/$(1)_$(2).sdc,$(call gate_results,$(1)),$(call gate_parts,$(1),$(2),$(3)),$(call gate_limit_needed,$(1)),$(GATES)/$(1)_$(2)_$(3).log) \
	    || status=1; \
	grep -hE '^(PASS|FAIL)' $(GATES)/$(1)_$(2)_$(3).log | grep -v '^PASS: clock gates'; \
	grep -qE '^(PASS|FAIL): slew $(1) $(2) $(3),' $(GATES)/$(1)_$(2)_$(3).log \
	    || { echo "FAIL: $(1) $(2) $(3) printed no slew result"; status=1; };
endef

check-gates:
	@mkdir -p $(GATES)
	@rm -f $(GATES)/*.log
	@status=0; \
	$(foreach level,$(GATE_LEVELS),\
	    $(if $($(level)_MODES),,echo "FAIL: no modes listed for $(level)"; status=1;)\
	    $(foreach mode,$($(level)_MODES),$(foreach corner,$(GATE_CORNERS),$(call gate_run,$(level),$(mode),$(corner))))) \
	if [ $$status -ne 0 ]; then echo "CHECK FAIL gates: logs in $(GATES)"; exit 1; fi; \
	echo "CHECK PASS gates: $(foreach level,$(GATE_LEVELS),$(level) in $(words $($(level)_MODES)) modes,) at $(GATE_CORNERS)"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Four bad inputs, each of which must fail for its own reason: the top's
# shift mode with a clock path limit of 40 ps, the top's func_on mode with
# clk_cfg removed, the tile without its parasitics, and the tile's release
# 2.0 func mode file, which sets no clock path limit.
GATE_FAULTS := $(CHECKS)/gates_fault

# gate_fault(level, case, sdc, results, limit needed, expected line): the
# session must fail and print the expected FAIL line.
define gate_fault
	if $(call gate_session,$(1),$(2),SS,$(3),$(4),slew,$(5),$(GATE_FAULTS)/$(2).log); then \
	    echo "FAIL: the clock slew check passed $(1) $(2)"; status=1; \
	elif grep -qE '$(6)' $(GATE_FAULTS)/$(2).log; then \
	    echo "caught $(1) $(2): $$(grep -m1 -E '$(6)' $(GATE_FAULTS)/$(2).log)"; \
	else \
	    echo "FAIL: $(1) $(2) failed for another reason: $$(grep -m1 '^FAIL' $(GATE_FAULTS)/$(2).log)"; status=1; \
	fi;
endef

check-gates-fault:
	@mkdir -p $(GATE_FAULTS)/no_spef
	@rm -f $(GATE_FAULTS)/*.log
	{ cat $(SDC_DIR)/ssr_top_shift.sdc; echo 'set_max_transition 40 -clock_path [all_clocks]'; } \
	    > $(GATE_FAULTS)/ssr_top_shift_40ps.sdc
	{ cat $(SDC_DIR)/ssr_top_func_on.sdc; echo 'delete_clock [get_clocks clk_cfg]'; } > $(GATE_FAULTS)/ssr_top_no_clk_cfg.sdc
	ln -sf $(abspath $(BUILD)/ssr_tile/final.odb $(BUILD)/ssr_tile/synth.v) $(GATE_FAULTS)/no_spef/
	@status=0; \
	$(call gate_fault,ssr_top,shift_40ps,$(GATE_FAULTS)/ssr_top_shift_40ps.sdc,$(FLAT_TOP),0,^FAIL: slew ssr_top shift_40ps SS.* [1-9][0-9]* over$$) \
	$(call gate_fault,ssr_top,no_clk_cfg,$(GATE_FAULTS)/ssr_top_no_clk_cfg.sdc,$(FLAT_TOP),0,^FAIL: .* clock pins of cells are off the clock network) \
	$(call gate_fault,ssr_tile,no_spef,$(SDC_DIR)/ssr_tile_func.sdc,$(GATE_FAULTS)/no_spef,0,^FAIL: .*final.spef is missing or empty) \
	$(call gate_fault,ssr_tile,no_limit,constraints/ssr_tile_func.sdc,$(BUILD)/ssr_tile,1,^FAIL: .* sets no clock path limit) \
	[ $$status -eq 0 ] && echo "CHECK PASS gates-fault: 4 of 4 bad inputs fail" || { echo "CHECK FAIL gates-fault"; exit 1; }
