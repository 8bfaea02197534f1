# ==============================================================================
# gates.mk    Clock gates, clock slew and gated leaves
# ==============================================================================

GATES        := $(CHECKS)/gates
GATE_LEVELS  := ssr_tile ssr_top
GATE_CORNERS := SS TT FF

.PHONY: check-gates

# gate_run(level, corner): one router session on the level's final database.
# Placement and leaves need no timing and run with the slow corner alone.
# Each session adds its PASS and FAIL lines to the shell's status.
gate_parts = $(if $(filter SS,$(2)),distance leaves slew,slew)

define gate_run
	$(call flow_env,$(1)) CORNER=$(2) PARTS="$(gate_parts)" \
	    $(PNR) $(PNR_FLAGS) flow/check_gates.tcl > $(GATES)/$(1)_$(2).log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL)' $(GATES)/$(1)_$(2).log || { echo "FAIL: $(1) $(2) printed no result"; status=1; };
endef

check-gates:
	@mkdir -p $(GATES)
	@status=0; \
	$(foreach level,$(GATE_LEVELS),$(foreach corner,$(GATE_CORNERS),$(call gate_run,$(level),$(corner)))) \
	if [ $$status -ne 0 ]; then echo "CHECK FAIL gates: logs in $(GATES)"; exit 1; fi; \
	echo "CHECK PASS gates: $(GATE_LEVELS) at $(GATE_CORNERS)"
