# ==============================================================================
# gate_mutants.mk    Clock gate mutants of the release 2.0 netlists
# ==============================================================================

# Included after tests/checks.mk and flow/sources.mk, and run on the build of
# a gated release (make BUILD=build/gated RELEASE=2.0 check-gate-mutants).
GATE_WORK         := $(CHECKS)/gate_mutants
GATE_TILE_NETLIST ?= $(BUILD)/ssr_tile/final.v
GATE_TOP_NETLIST  ?= $(BUILD)/ssr_top/final.v
GATE_JOBS         := 3

# Tile gates are named by one register bit that each clocks, since the gate
# numbers change with every synthesis. The sample covers every register
# group, and the high sum and depth bits that the short test leaves idle.
GATE_MUTANT_TILE_GATES ?= u_accum.wsum[0][0] u_accum.dsum[3][13] u_accum.nsum[6][1][10] \
                          u_accum.csum[5][1][10] u_accum.near[2][0] u_accum.near[1][10] \
                          u_input.hold_ca[0] u_input.hold_form_c_high[23] u_input.geom_z0[4] \
                          u_input.attr_q[24] u_input.hold_conf[0] g_lane[0].u_lane.dx1[5]
GATE_MUTANT_TOP_GATES  ?= u_normalizer.u_clock_gate.u_icg u_input.u_beat_clock_gate.u_icg

# Bench tests in the order in which they run on each mutant
GATE_TILE_TESTS := edges workload
GATE_TOP_TESTS  := back2back workload

# Tile netlist under the top RTL, and top netlist over the tile RTL
gate_tile_names := $(filter-out ssr_pkg.sv,$(notdir $(ssr_tile_RTL)))
gate_top_rtl    := $(foreach file,$(ssr_top_RTL),$(if $(filter $(notdir $(file)),$(gate_tile_names)),,$(file)))
gate_bench      := $(ECO_SRC)/model/ssr_model.sv $(ECO_SRC)/tb/ssr_tb_stim.sv $(ECO_SRC)/tb/ssr_tb.sv

.PHONY: check-gate-mutants

check-gate-mutants: $(ECO_SRC)/applied $(CHECKS)/cells/cells.f
	@case "$(RELEASE)" in 2.0|2.1|2.3) ;; *) echo "CHECK FAIL gate-mutants: run with RELEASE=2.0, 2.1 or 2.3 on that release's build"; exit 1;; esac
	$(PYTHON) scripts/gate_mutants.py --work $(GATE_WORK) --cells $(CHECKS)/cells/cells.f \
	    --bench "$(gate_bench)" --pulse-check tests/cases/ssr_gate_pulse_check.sv \
	    --simulate '$(call simulate,bench.f,ssr_tb,$(CHECK_SEED),)' --limit $(CHECK_SECONDS) --jobs $(GATE_JOBS) \
	    --tile-netlist $(GATE_TILE_NETLIST) --tile-module ssr_tile --tile-before "$(gate_top_rtl)" \
	    --tile-gates '$(GATE_MUTANT_TILE_GATES)' --tile-tests "$(GATE_TILE_TESTS)" \
	    --top-netlist $(GATE_TOP_NETLIST) --top-module ssr_top --top-before "$(ssr_tile_RTL)" \
	    --top-gates '$(GATE_MUTANT_TOP_GATES)' --top-tests "$(GATE_TOP_TESTS)"
