# ==============================================================================
# capture.mk    Scan capture simulation and sampled fault coverage
# ==============================================================================

CAPTURE_NAME    ?= capture
CAPTURE         := $(CHECKS)/$(CAPTURE_NAME)
CAPTURE_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Netlists under check: the tile of release 1.0 and the top of release 1.2.
CAPTURE_TILE        ?= $(BUILD)/ssr_tile
CAPTURE_TOP         ?= $(BUILD)/ssr_top
CAPTURE_TOP_CHAINS  ?= $(firstword $(wildcard $(CAPTURE_TOP)/scan_chains.txt) $(BUILD)/ssr_top/scan_chains.txt)

CAPTURE_PATTERNS ?= 32
CAPTURE_SEED     ?= 1

# Storage off the chains whose state may reach a compared bit. The
# specification lists each with its reason, and any other unknown fails.
# From release 1.2 the IDLE registers are on chain 32 and the list is
# empty. The release 1.1 top needs u_flush.open_q* u_flush.idle_q* here.
CAPTURE_UNCONTROLLED ?=

# The tile reset is a functional input in capture. It is low with a
# probability of one quarter, so that most patterns exercise the datapath.
CAPTURE_TILE_WEIGHTS := rst_n=0.75

CAPTURE_MODE_CHECK := tests/ssr_test_mode_check.sv

.PHONY: check-capture check-capture-tile check-capture-top check-capture-full check-capture-short \
        check-capture-fault fault-sample fault-population fault-trace \
        check-fault-common

check-capture: check-capture-tile check-capture-top check-capture-full

# ------------------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------------------

# tile: the tile netlist alone, clocked at clk
# top:  the top netlist, each tile a stand-in whose outputs are random inputs
#       of the patterns and whose inputs are strobed as outputs
# full: the top netlist with its eight tile netlists
capture_test_mode = --clock test_clk --hold clk_core=0 --hold clk_cfg=0 --hold test_mode=1 --enter test_mode \
                    --hold core_rst_n=1 --hold cfg_rst_n=1 $(addprefix --uncontrolled ,$(CAPTURE_UNCONTROLLED)) \
                    --mode-check

capture_args_tile = --netlist $(CAPTURE_TILE)/final.v --top ssr_tile --clock clk \
                    $(addprefix --weight ,$(CAPTURE_TILE_WEIGHTS)) --chains $(CAPTURE_TILE)/scan_chains.txt
capture_args_top  = --netlist $(CAPTURE_TOP)/final.v --netlist $(CAPTURE_TILE)/final.v --box ssr_tile --top ssr_top \
                    $(capture_test_mode) --chains $(CAPTURE_TOP_CHAINS)
capture_args_full = --netlist $(CAPTURE_TOP)/final.v --netlist $(CAPTURE_TILE)/final.v --top ssr_top \
                    $(capture_test_mode) --chains $(CAPTURE_TOP_CHAINS) --tile-chains $(CAPTURE_TILE)/scan_chains.txt

capture_netlists_tile = $(CAPTURE_TILE)/final.v
capture_netlists_top  = $(CAPTURE_TOP)/final.v
capture_netlists_full = $(CAPTURE_TOP)/final.v $(CAPTURE_TILE)/final.v

capture_checker_tile =
capture_checker_top  = $(CAPTURE_MODE_CHECK)
capture_checker_full = $(CAPTURE_MODE_CHECK)

capture_inputs_tile = $(CAPTURE_TILE)/final.v $(CAPTURE_TILE)/scan_chains.txt
capture_inputs_top  = $(CAPTURE_TOP)/final.v $(CAPTURE_TILE)/final.v $(CAPTURE_TOP_CHAINS)
capture_inputs_full = $(capture_inputs_top) $(CAPTURE_TILE)/scan_chains.txt

# expect(config, folder, extra): patterns and expected files of one
# configuration, and the harness that binds the netlist to the bench
define capture_expect
	@mkdir -p $(2)
	@for file in $(capture_inputs_$(1)); do test -s $$file \
	    || { echo "CHECK FAIL capture $(1): $$file is missing. It is written by the layout flow."; exit 1; }; done
	$(PYTHON) scripts/scan_capture.py $(capture_args_$(1)) --liberty $(CAPTURE_LIBERTY) \
	    --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --out $(2) $(3) > $(2)/expected.log 2>&1; \
	    status=$$?; grep -E '^(CHECK|FIGURE|note) ' $(2)/expected.log; \
	    test $$status -eq 0 || { tail -5 $(2)/expected.log; echo "CHECK FAIL capture $(1): expected files, log $(2)/expected.log"; exit 1; }
endef

# run(config, name, folder, netlists, plusargs)
define capture_run
	$(call file_list,$(CAPTURE)/$(2).f,$(4) $(capture_checker_$(1)) $(3)/harness.sv tests/ssr_capture_tb.sv)
	$(call sim_run,$(CAPTURE_NAME)/$(2),$(CAPTURE)/$(2).f,ssr_capture_tb,$(5))
endef

check-capture-tile check-capture-top check-capture-full: check-capture-%: $(CHECKS)/cells/cells.f
	$(call capture_expect,$*,$(CAPTURE)/$*,)
	$(call capture_run,$*,$*,$(CAPTURE)/$*,$(capture_netlists_$*),)

# The whole tile set runs in seconds, so continuous integration takes it.
check-capture-short: check-capture-tile

# ------------------------------------------------------------------------------
# Failing runs
# ------------------------------------------------------------------------------

# Each run reads the expected files of the good netlist and must fail with
# a line that names a pattern and a flop. The stuck net is the one at the D
# pin of the middle flop of the first chain, tied to the complement of its
# value in pattern 2. The reordered chain swaps three flops in the middle of
# the first chain. The last tile run leaves out the capture pulses.
CAPTURE_FAULT := $(CAPTURE)/fault
capture_named := ^CHECK FAIL capture: pattern [0-9]+ (flop|output) [^ ]+
capture_known := $(capture_named) .*unloads [01], expected

# must_fail(config, name, folder, netlists, plusargs, failing line)
define capture_must_fail
	$(call file_list,$(CAPTURE)/fault/$(2).f,$(4) $(capture_checker_$(1)) $(3)/harness.sv tests/ssr_capture_tb.sv)
	@if $(call sim_run,$(CAPTURE_NAME)/fault/$(2),$(CAPTURE)/fault/$(2).f,ssr_capture_tb,$(5)) > /dev/null; then \
	    echo "CHECK FAIL capture fault $(2): the bench passes, log $(CAPTURE)/fault/$(2).log"; exit 1; fi
	@grep -E -m1 '$(or $(6),$(capture_named))' $(CAPTURE)/fault/$(2).log \
	    || { echo "CHECK FAIL capture fault $(2): no failing flop or pattern named, log $(CAPTURE)/fault/$(2).log"; exit 1; }
	@echo "CHECK PASS capture fault $(2): the bench fails as it must"
endef

check-capture-fault: $(CHECKS)/cells/cells.f
	@rm -f $(CAPTURE_FAULT)/*.log
	$(call capture_expect,tile,$(CAPTURE_FAULT)/tile_stuck,--plant stuck --plant-from $(CAPTURE_TILE)/final.v \
	    --plant-out $(CAPTURE_FAULT)/tile_stuck.v)
	$(call capture_must_fail,tile,tile_stuck,$(CAPTURE_FAULT)/tile_stuck,$(CAPTURE_FAULT)/tile_stuck.v,)
	$(call capture_expect,tile,$(CAPTURE_FAULT)/tile_order,--plant order --plant-from $(CAPTURE_TILE)/final.v \
	    --plant-out $(CAPTURE_FAULT)/tile_order.v)
	$(call capture_must_fail,tile,tile_order,$(CAPTURE_FAULT)/tile_order,$(CAPTURE_FAULT)/tile_order.v,)
	$(call capture_must_fail,tile,tile_no_capture,$(CAPTURE_FAULT)/tile_order,$(CAPTURE_TILE)/final.v,+skip_capture)
	$(call capture_expect,top,$(CAPTURE_FAULT)/top_stuck,--plant stuck --plant-from $(CAPTURE_TOP)/final.v \
	    --plant-out $(CAPTURE_FAULT)/top_stuck.v)
	$(call capture_must_fail,top,top_stuck,$(CAPTURE_FAULT)/top_stuck,$(CAPTURE_FAULT)/top_stuck.v,)
	$(call capture_lost_edge)
	$(if $(CAPTURE_GATED),$(capture_gate_faults),@echo "note capture fault: the release $(RELEASE) tile has no clock gates, the gate runs are left out")

# Releases from 2.0 gate the tile clocks. A tile clock gate with its SE pin tied
# low still passes the shift clock where its enable is 1, but not elsewhere,
# so the unload must fail. With every enable tied low the evaluator must
# refuse the capture, since it would compare only the ungated flops.
CAPTURE_GATED ?= $(filter 2.0 2.1 2.3,$(RELEASE))

define capture_gate_faults
	$(call capture_expect,tile,$(CAPTURE_FAULT)/tile_gate_se,--plant gate_se --plant-from $(CAPTURE_TILE)/final.v \
	    --plant-out $(CAPTURE_FAULT)/tile_gate_se.v)
	$(call capture_must_fail,tile,tile_gate_se,$(CAPTURE_FAULT)/tile_gate_se,$(CAPTURE_FAULT)/tile_gate_se.v,,$(capture_known))
	@mkdir -p $(CAPTURE_FAULT)/gates_closed
	@sed -e "/^ *ICGx[0-9]*_ASAP7_75t_[RLS]* /s/\.ENA([^)]*)/.ENA(1'b0)/" $(CAPTURE_TILE)/final.v \
	    > $(CAPTURE_FAULT)/gates_closed/final.v
	@test "$$(grep -c "ENA(1'b0)" $(CAPTURE_FAULT)/gates_closed/final.v)" -eq "$$(grep -c '^ *ICGx' $(CAPTURE_TILE)/final.v)" \
	    || { echo "CHECK FAIL capture fault gates_closed: not every tile clock gate enable was tied"; exit 1; }
	@if $(PYTHON) scripts/scan_capture.py $(subst $(CAPTURE_TILE)/final.v,$(CAPTURE_FAULT)/gates_closed/final.v,$(capture_args_tile)) \
	        --liberty $(CAPTURE_LIBERTY) --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) \
	        --out $(CAPTURE_FAULT)/gates_closed > $(CAPTURE_FAULT)/gates_closed.log 2>&1; then \
	    echo "CHECK FAIL capture fault gates_closed: the evaluator accepts a capture with every clock gate closed"; exit 1; fi
	@grep -m1 'clock gates are closed in every capture pulse' $(CAPTURE_FAULT)/gates_closed.log \
	    || { echo "CHECK FAIL capture fault gates_closed: failed for another reason, log $(CAPTURE_FAULT)/gates_closed.log"; exit 1; }
	@echo "CHECK PASS capture fault gates_closed: the evaluator refuses a stuck enable"
endef

# ------------------------------------------------------------------------------
# Sampled stuck-at coverage
# ------------------------------------------------------------------------------

# Each sampled fault is a copy of the netlist with one pin or net tied, run
# through the capture bench until its first wrong bit. The tile's faults run
# on the tile netlist and the top's on the top with tile stand-ins. Every run
# has one simulator thread, whose build takes a second process for a
# moment, and FAULT_JOBS run at a time.
FAULT         := $(BUILD)/fault
FAULT_SAMPLE  ?= 1000
FAULT_SEED    ?= 1
FAULT_JOBS    ?= 5
FAULT_SECONDS ?= 120
FAULT_LEVELS  := tile top

# FAULT_OPTIONS adds options to the preparation: --loads-by-name draws each
# chain flop's load from its name, not its place in the chain, and
# --fault-list FILE takes the faults of FILE in place of a sample.
FAULT_OPTIONS ?=

fault_netlist_tile = $(CAPTURE_TILE)/final.v
fault_netlist_top  = $(CAPTURE_TOP)/final.v
fault_top_tile     := ssr_tile
fault_top_top      := ssr_top

fault-sample: SIM_THREADS := 1
fault-sample: $(CHECKS)/cells/cells.f
	$(foreach level,$(FAULT_LEVELS),$(call fault_level,$(level)))

define fault_level
	@mkdir -p $(FAULT)/$(1)
	@for file in $(capture_inputs_$(1)); do test -s $$file \
	    || { echo "CHECK FAIL faults $(1): $$file is missing. It is written by the layout flow."; exit 1; }; done
	@rm -rf $(FAULT)/$(1)/runs $(FAULT)/$(1)/summary.txt
	$(PYTHON) scripts/scan_faults.py prepare $(capture_args_$(1)) --liberty $(CAPTURE_LIBERTY) \
	    --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --sample $(FAULT_SAMPLE) --fault-seed $(FAULT_SEED) \
	    $(FAULT_OPTIONS) --out $(FAULT)/$(1) > $(FAULT)/$(1)/prepare.log 2>&1 \
	    || { tail -5 $(FAULT)/$(1)/prepare.log; echo "CHECK FAIL faults $(1): log $(FAULT)/$(1)/prepare.log"; exit 1; }
	$(call file_list,$(FAULT)/$(1)/sim.f,$(capture_netlists_$(1)) $(capture_checker_$(1)) $(FAULT)/$(1)/harness.sv \
	    tests/ssr_capture_tb.sv)
	$(PYTHON) scripts/scan_faults.py run --level $(1) --out $(FAULT)/$(1) --jobs $(FAULT_JOBS) \
	    --seconds $(FAULT_SECONDS) --list $(FAULT)/$(1)/sim.f --netlist $(fault_netlist_$(1)) --top $(fault_top_$(1)) \
	    -- $(call simulate,$(FAULT)/$(1)/sim.f,ssr_capture_tb,$(CHECK_SEED),) 2>&1 | tee $(FAULT)/$(1)/run.log; \
	    test -s $(FAULT)/$(1)/summary.txt

endef

# Every fault of the tile netlist, prepared and not run, for fault-trace.
fault-population: $(CHECKS)/cells/cells.f
	@mkdir -p $(FAULT)/tile
	$(PYTHON) scripts/scan_faults.py prepare $(capture_args_tile) --liberty $(CAPTURE_LIBERTY) \
	    --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --sample 0 --fault-seed 1 \
	    --out $(FAULT)/tile > $(FAULT)/tile/prepare.log 2>&1 \
	    || { tail -5 $(FAULT)/tile/prepare.log; echo "CHECK FAIL faults population: log $(FAULT)/tile/prepare.log"; exit 1; }
	@tail -1 $(FAULT)/tile/prepare.log

# ------------------------------------------------------------------------------
# Trace of a coverage change between two layouts of the tile
# ------------------------------------------------------------------------------

# make fault-trace (outside CI and the sign-off targets) runs the same
# FAULT_TRACE_SAMPLE faults on the release 2.0 and release 2.1 tiles, whose
# synthesized netlists are one file: faults that both final netlists hold
# (same cell, pin, stuck value and cell kind; spares, clock pins and the
# cells that the layout flow made and numbered left out). Each run loads the chains from seed 1, 2 or 3 by chain position, as
# fault-sample does, or from seed 1 or 2 by flop name, so that both tiles
# then load the same state. The compare lines give each run's counts. The
# tiles come from make layout-2.0 and make layout-2.1.
FAULT_TRACE        := $(BUILD)/fault_trace
FAULT_TRACE_2.0    := $(BUILD)/gated/ssr_tile
FAULT_TRACE_2.1    := $(BUILD)/spares/ssr_tile
FAULT_TRACE_SAMPLE ?= 600
FAULT_TRACE_RUNS   := position-1 position-2 position-3 name-1 name-2
FAULT_TRACE_JOBS   ?= 4

fault_trace_seed    = $(lastword $(subst -, ,$(1)))
fault_trace_options = --fault-list $(FAULT_TRACE)/common.tsv $(if $(filter name-%,$(1)),--loads-by-name)

fault-trace: $(CHECKS)/cells/cells.f check-fault-common
	$(foreach release,2.0 2.1,$(MAKE) fault-population CAPTURE_TILE=$(FAULT_TRACE_$(release)) \
	    FAULT=$(FAULT_TRACE)/$(release)/population &&) true
	$(PYTHON) scripts/scan_faults.py common --a $(FAULT_TRACE)/2.0/population/tile/faults.tsv \
	    --b $(FAULT_TRACE)/2.1/population/tile/faults.tsv --sample $(FAULT_TRACE_SAMPLE) --seed 7 \
	    --out $(FAULT_TRACE)/common.tsv
	$(foreach run,$(FAULT_TRACE_RUNS),$(foreach release,2.0 2.1,$(MAKE) fault-sample FAULT_LEVELS=tile \
	    CAPTURE_TILE=$(FAULT_TRACE_$(release)) FAULT=$(FAULT_TRACE)/$(release)/$(run) FAULT_JOBS=$(FAULT_TRACE_JOBS) \
	    CAPTURE_SEED=$(call fault_trace_seed,$(run)) FAULT_OPTIONS="$(call fault_trace_options,$(run))" &&)) true
	$(foreach run,$(FAULT_TRACE_RUNS),$(PYTHON) scripts/scan_faults.py compare --name $(run) \
	    --a $(FAULT_TRACE)/2.0/$(run)/tile --b $(FAULT_TRACE)/2.1/$(run)/tile &&) true

# The common list of fault-trace must leave out cells that the layout flow
# made. Two lists that share a synthesized gate give it; two that share only
# a port buffer, named alike for different ports, must give no sample.
fault_common_head = number\tcell\ttype\tpin\tdirection\tvalue\tnet\tmodule\texcited\treason
check-fault-common: scripts/scan_faults.py
	@mkdir -p $(CHECKS)/fault_common
	@printf '$(fault_common_head)\n0\t_10_\tNAND2xp33_ASAP7_75t_R\tA\tinput\t0\t_05_\tu_input\tyes\t\n1\tinput5\tBUFx2_ASAP7_75t_R\tA\tinput\t1\tin_data[3]\tu_input\tyes\t\n' \
	    > $(CHECKS)/fault_common/a.tsv
	@printf '$(fault_common_head)\n0\t_10_\tNAND2xp5_ASAP7_75t_R\tA\tinput\t0\t_05_\tu_input\tyes\t\n1\tinput5\tBUFx2_ASAP7_75t_R\tA\tinput\t1\tin_data[9]\tu_input\tyes\t\n' \
	    > $(CHECKS)/fault_common/b.tsv
	@grep -v '^0' $(CHECKS)/fault_common/a.tsv > $(CHECKS)/fault_common/a_flow.tsv
	@grep -v '^0' $(CHECKS)/fault_common/b.tsv > $(CHECKS)/fault_common/b_flow.tsv
	@$(PYTHON) scripts/scan_faults.py common --a $(CHECKS)/fault_common/a.tsv --b $(CHECKS)/fault_common/b.tsv \
	    --sample 1 --seed 1 --out $(CHECKS)/fault_common/common.tsv
	@grep -q '^_10_	A	0$$' $(CHECKS)/fault_common/common.tsv \
	    || { echo "CHECK FAIL fault-common: the shared synthesized gate is not in the list"; exit 1; }
	@if $(PYTHON) scripts/scan_faults.py common --a $(CHECKS)/fault_common/a_flow.tsv \
	        --b $(CHECKS)/fault_common/b_flow.tsv --sample 1 --seed 1 --out $(CHECKS)/fault_common/flow.tsv \
	        > $(CHECKS)/fault_common/flow.log 2>&1; then \
	    echo "CHECK FAIL fault-common: a port buffer was taken as a common site"; exit 1; fi
	@echo "refused as it must be: $$(tail -1 $(CHECKS)/fault_common/flow.log)"
	@echo "CHECK PASS fault-common: the synthesized gate is common, the port buffer alone gives no sample"

# A clk_cfg root mux whose select takes scan_en in place of test_mode still
# shifts, but gives chain 35 no capture edge. The evaluator must refuse it.
define capture_lost_edge
	@mkdir -p $(CAPTURE_FAULT)/mux_select
	@sed -e '/u_clock_mux_cfg\.u_mux /,/;/ s/\.A2([^)]*)/.A2(scan_en)/' \
	     -e '/u_clock_mux_cfg\.u_select_inv /,/;/ s/\.A([^)]*)/.A(scan_en)/' \
	     $(CAPTURE_TOP)/final.v > $(CAPTURE_FAULT)/mux_select/final.v
	@if cmp -s $(CAPTURE_TOP)/final.v $(CAPTURE_FAULT)/mux_select/final.v; then \
	    echo "CHECK FAIL capture fault mux_select: the clk_cfg root mux was not found"; exit 1; fi
	@cp $(CAPTURE_TOP_CHAINS) $(CAPTURE_FAULT)/mux_select/scan_chains.txt
	@if $(PYTHON) scripts/scan_capture.py $(subst $(CAPTURE_TOP)/,$(CAPTURE_FAULT)/mux_select/,$(capture_args_full)) \
	        --liberty $(CAPTURE_LIBERTY) --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) \
	        --out $(CAPTURE_FAULT)/mux_select > $(CAPTURE_FAULT)/mux_select.log 2>&1; then \
	    echo "CHECK FAIL capture fault mux_select: the evaluator accepts a lost capture edge"; exit 1; fi
	@grep -m1 'sees no rising test clock edge in capture' $(CAPTURE_FAULT)/mux_select.log \
	    || { echo "CHECK FAIL capture fault mux_select: failed for another reason, log $(CAPTURE_FAULT)/mux_select.log"; exit 1; }
	@echo "CHECK PASS capture fault mux_select: the evaluator refuses the lost edge"
endef
