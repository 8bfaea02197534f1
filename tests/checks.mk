# ==============================================================================
# checks.mk    Project checks beside the sign-off command
# ==============================================================================

CHECKS        := $(BUILD)/checks
CHECK_SECONDS := 900
CHECK_SEED    := 1
SLVT_LIMIT    := 32
PYTHON        ?= python3

# Netlists under check, those of the delivered layouts
ssr_tile_CHECK_NETLIST ?= $(BUILD)/ssr_tile/final.v
ssr_top_CHECK_NETLIST  ?= $(BUILD)/ssr_top/final.v
ssr_tile_SCAN_NETLIST  ?= $(BUILD)/ssr_tile/final.v
ssr_top_SCAN_NETLIST   ?= $(BUILD)/ssr_top/final.v
ssr_tile_SCAN_CHAINS   ?= $(BUILD)/ssr_tile/scan_chains.txt
ssr_top_SCAN_CHAINS    ?= $(BUILD)/ssr_top/scan_chains.txt
ssr_top_CHECK_RTL      ?= $(ssr_top_RTL)

CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks check-xprop check-iso check-shift check-slvt check-count check-accum

checks: check-slvt check-xprop check-iso check-shift check-count check-accum

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# file_list(list, files): the cell models, then the files, one a line
define file_list
	@mkdir -p $(dir $(1))
	@{ cat $(CHECKS)/cells/cells.f; printf '%s\n' $(2); } > $(1)
endef

# sim_run(name, list, top, plusargs)
sim_run = scripts/run_sim.sh $(CHECKS)/$(1).log $(CHECK_SECONDS) \
          $(call simulate,$(2),$(3),$(CHECK_SEED),$(4))

require = @test -s $(1) || { echo "CHECK FAIL $(2): $(1) is missing. $(3)"; exit 1; }

$(CHECKS)/cells/cells.f: scripts/cell_models.sh
	@sh scripts/cell_models.sh $(CELL_MODELS) $(@D)

# ------------------------------------------------------------------------------
# Unknowns at the control outputs
# ------------------------------------------------------------------------------

xprop_bench := tests/ssr_host.sv tests/ssr_xprop_tb.sv

check-xprop: $(CHECKS)/cells/cells.f $(ssr_top_CHECK_NETLIST)
	$(call file_list,$(CHECKS)/xprop/rtl.f,$(ssr_top_CHECK_RTL) $(xprop_bench))
	$(call file_list,$(CHECKS)/xprop/netlist.f,$(ssr_tile_RTL) $(ssr_top_CHECK_NETLIST) $(xprop_bench))
	$(call sim_run,xprop/rtl,$(CHECKS)/xprop/rtl.f,ssr_xprop_tb,)
	$(call sim_run,xprop/netlist,$(CHECKS)/xprop/netlist.f,ssr_xprop_tb,)

# ------------------------------------------------------------------------------
# Isolation
# ------------------------------------------------------------------------------

# The tile stand-in wraps the tile's own RTL under another name, so that the
# same run can turn a working tile into a dead one. Both generated files are
# written on every run, because the netlist under check can change by name.
iso_working := $(CHECKS)/iso/ssr_tile_working.sv
iso_flops   := $(CHECKS)/iso/ssr_top_flops.sv
iso_groups  := $(CHECKS)/iso/ssr_top_flop_groups.sv
iso_bench   := tests/cases/ssr_tile_off.sv tests/ssr_host.sv tests/ssr_iso_tb.sv

# The rail loss runs sort the storage cells into groups by instance name. Each
# probe line of the flop module becomes one call of the bench's tally(), and
# the bench fails unless the calls cover every cell of the flop module.
iso_probe := s/^    if \(\$$isunknown\((ssr_iso_tb\.dut\.(\\([^ ]+) |([^ .\\]+))\.QN?)\)\) begin$$/    ssr_iso_tb.tally("\3\4", $$isunknown(\1));/p

# Each run keeps the lines that it printed as NAME.summary, written only on a
# pass, so that the hand-off never takes the summary of a failed or older run.
# settings.txt holds the command of each run, and inputs.sha256 the files that
# the runs read.
iso_runs := boot traffic loss_late loss_early loss_limit

iso_plusargs_boot       := +run=boot
iso_plusargs_traffic    := +run=traffic
iso_plusargs_loss_late  := +run=loss_late
iso_plusargs_loss_early := +run=loss_early
iso_plusargs_loss_limit := +run=loss_early +dead_after=-2

iso_command = $(call simulate,$(CHECKS)/iso/netlist.f,ssr_iso_tb,$(CHECK_SEED),$(iso_plusargs_$(1)))

iso_run = $(call sim_run,iso/$(1),$(CHECKS)/iso/netlist.f,ssr_iso_tb,$(iso_plusargs_$(1))) \
          > $(CHECKS)/iso/$(1).run; status=$$?; cat $(CHECKS)/iso/$(1).run; \
          test $$status -eq 0 && mv -f $(CHECKS)/iso/$(1).run $(CHECKS)/iso/$(1).summary

check-iso: $(CHECKS)/cells/cells.f $(ssr_top_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/iso
	@rm -f $(CHECKS)/iso/*.summary $(CHECKS)/iso/inputs.sha256 $(CHECKS)/iso/settings.txt
	sed -E 's/^(\s*module\s+)ssr_tile\b/\1ssr_tile_working/' rtl/ssr_tile.sv > $(iso_working)
	@test "$$(grep -c '^\s*module\s\+ssr_tile_working\b' $(iso_working))" = 1 \
	    || { echo "CHECK FAIL iso: rtl/ssr_tile.sv did not rename to ssr_tile_working"; exit 1; }
	$(PYTHON) scripts/netlist_flops.py $(ssr_top_CHECK_NETLIST) --top ssr_top --scope ssr_iso_tb.dut \
	    --module ssr_top_flops --out $(iso_flops)
	{ printf '// %s    Storage cells of ssr_top by instance name\n\nmodule ssr_top_flop_groups;\n\n%s\n' \
	      $(notdir $(iso_groups)) '  function automatic void sample();'; \
	  sed -n -E '$(iso_probe)' $(iso_flops); \
	  printf '  endfunction\n\nendmodule\n'; } > $(iso_groups)
	@test "$$(grep -c 'ssr_iso_tb\.tally(' $(iso_groups))" -gt 0 \
	    || { echo "CHECK FAIL iso: no storage cell probe in $(iso_flops) was parsed"; exit 1; }
	$(call file_list,$(CHECKS)/iso/netlist.f,$(filter-out rtl/ssr_tile.sv,$(ssr_tile_RTL)) \
	    $(iso_working) $(ssr_top_CHECK_NETLIST) $(iso_flops) $(iso_groups) $(iso_bench))
	sha256sum $$(cat $(CHECKS)/iso/netlist.f) > $(CHECKS)/iso/inputs.sha256
	{ printf '%-11s %s\n' simulator '$(SIM_VERSION)' states 'four, from an unknown start' \
	      'cell models' 'untimed' seed '$(CHECK_SEED)' 'time limit' '$(CHECK_SECONDS) s'; \
	  $(foreach run,$(iso_runs),printf '%-11s %s\n' $(run) '$(call iso_command,$(run))';) } > $(CHECKS)/iso/settings.txt
	$(call iso_run,boot)
	$(call iso_run,traffic)
	$(call iso_run,loss_late)
	$(call iso_run,loss_early)
	$(call iso_run,loss_limit)

# ------------------------------------------------------------------------------
# TILE_COUNT carries
# ------------------------------------------------------------------------------

# The counter is preloaded below each carry, which the sign-off mutant runs
# cannot do on their flattened model. The same bench must then fail on a copy
# of the RTL whose increment loses bit 21.
count_bench  := tests/ssr_host.sv tests/ssr_count_tb.sv
count_mutant := $(CHECKS)/count/mutant/ssr_flush_seq.sv
count_source  = $(filter %ssr_flush_seq.sv,$(ssr_top_RTL))

check-count: $(CHECKS)/cells/cells.f
	$(call file_list,$(CHECKS)/count/rtl.f,$(ssr_top_RTL) $(count_bench))
	$(call sim_run,count/rtl,$(CHECKS)/count/rtl.f,ssr_count_tb,)
	@mkdir -p $(dir $(count_mutant))
	patch -s -o - $(count_source) tests/cases/tile_count_bit21.patch > $(count_mutant)
	$(call file_list,$(CHECKS)/count/mutant.f,$(subst $(count_source),$(count_mutant),$(ssr_top_RTL)) $(count_bench))
	@if $(call sim_run,count/mutant,$(CHECKS)/count/mutant.f,ssr_count_tb,) > /dev/null; then \
	    echo "CHECK FAIL count: the bench passes with bit 21 of the increment lost"; exit 1; fi
	@grep -q '^CHECK FAIL edge .*TILE_COUNT 0x00000000 .*expected 0x00200000' $(CHECKS)/count/mutant.log \
	    || { echo "CHECK FAIL count: the mutant run failed, but not at the bit 21 carry; log $(CHECKS)/count/mutant.log"; exit 1; }
	@echo "CHECK PASS count: carries of every bit, and the bit 21 mutant fails"

# ------------------------------------------------------------------------------
# Clear priority of one color sum
# ------------------------------------------------------------------------------

# Both tasks must end in PASS: the induction proof, and the cover that
# reaches the reset edge at which the mutant sum differs.
check-accum:
	@mkdir -p $(CHECKS)/accum
	sby -f tests/ssr_accum_proof.sby --prefix $(CHECKS)/accum/run > $(CHECKS)/accum/sby.log 2>&1; \
	    status=$$?; grep -E 'summary|DONE' $(CHECKS)/accum/sby.log; \
	    test $$status -eq 0 || { echo "CHECK FAIL accum: proof exit status $$status, log $(CHECKS)/accum/sby.log"; exit 1; }
	@for task in prove reach; do \
	    grep -q "^PASS" $(CHECKS)/accum/run_$$task/status \
	        || { echo "CHECK FAIL accum: task $$task did not pass"; exit 1; }; done
	@echo "CHECK PASS accum: the clear priority mutant of csum[0][0] changes no output"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

shift_stitched = is written by the layout flow after scan stitching
shift_bench    := tests/ssr_test_mode_check.sv tests/ssr_shift_tb.sv

check-shift: $(CHECKS)/cells/cells.f
	$(call require,$(ssr_tile_SCAN_NETLIST),shift,The tile netlist $(shift_stitched).)
	$(call require,$(ssr_top_SCAN_NETLIST),shift,The top netlist $(shift_stitched).)
	$(call require,$(ssr_tile_SCAN_CHAINS),shift,The tile chain report $(shift_stitched).)
	$(call require,$(ssr_top_SCAN_CHAINS),shift,The top chain report $(shift_stitched).)
	$(call file_list,$(CHECKS)/shift/tile.f,$(ssr_tile_SCAN_NETLIST) $(shift_bench))
	$(call file_list,$(CHECKS)/shift/top.f,$(ssr_tile_SCAN_NETLIST) $(ssr_top_SCAN_NETLIST) $(shift_bench))
	$(call sim_run,shift/tile,$(CHECKS)/shift/tile.f,ssr_tile_shift_tb,+tile_chains=$(ssr_tile_SCAN_CHAINS))
	$(call sim_run,shift/top,$(CHECKS)/shift/top.f,ssr_shift_tb,+tile_chains=$(ssr_tile_SCAN_CHAINS) +top_chains=$(ssr_top_SCAN_CHAINS))

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt: $(ssr_tile_CHECK_NETLIST) $(ssr_top_CHECK_NETLIST)
	$(PYTHON) scripts/check_slvt.py $(ssr_tile_CHECK_NETLIST) --top ssr_tile --limit $(SLVT_LIMIT)
	$(PYTHON) scripts/check_slvt.py $(ssr_top_CHECK_NETLIST) --top ssr_top --macro ssr_tile --limit $(SLVT_LIMIT)
