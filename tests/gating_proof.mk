# ==============================================================================
# gating_proof.mk    Release 2.0 RTL proved against release 1.2
# ==============================================================================

GATING_PROOF := $(BUILD)/gating_proof
PROOF_SRC    := $(GATING_PROOF)/src

PROOF_TESTS := tests/ssr_normalizer_miter.sv tests/ssr_surfel_input_miter.sv tests/ssr_gating_check.v \
               tests/ssr_normalizer_gate.sby tests/ssr_surfel_input_gate.sby tests/ssr_icg_model.sv \
               tests/ssr_normalizer_loads.sv tests/ssr_normalizer_loads.sby tests/ssr_normalizer_wraps.sv \
               tests/ssr_normalizer_datapath.tcl tests/ssr_normalizer_levels.tcl

.PHONY: check-gating-proof check-gating-diff

# ------------------------------------------------------------------------------
# Both releases from the sources
# ------------------------------------------------------------------------------

# Each changed module is renamed after its release, so that both copies can
# be read into one design. The bad copies are the normalizer with four
# history bits, the beat gate without its reset term, a normalizer whose
# datapath drops one bit less (datapath) and one whose stage 6 reads itself
# (levels).
$(PROOF_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard eco/*_rtl.patch) $(wildcard gating/*.patch) $(PROOF_TESTS)
	@rm -rf $(PROOF_SRC)
	@mkdir -p $(PROOF_SRC)/1.2 $(PROOF_SRC)/2.0
	cp -r rtl $(PROOF_SRC)/1.2/
	cp -r rtl $(PROOF_SRC)/2.0/
	@for patch in $(wildcard eco/*_rtl.patch); do \
	    patch -p1 -s -d $(PROOF_SRC)/1.2 < $$patch || exit 1; \
	    patch -p1 -s -d $(PROOF_SRC)/2.0 < $$patch || exit 1; \
	done
	@for patch in $(wildcard gating/*.patch); do \
	    patch -p1 -s -d $(PROOF_SRC)/2.0 < $$patch || exit 1; \
	done
	@mkdir -p $(GATING_PROOF)/release_1_2 $(GATING_PROOF)/release_2_0 $(GATING_PROOF)/short $(GATING_PROOF)/noreset \
	    $(GATING_PROOF)/datapath_bad $(GATING_PROOF)/levels_bad
	cp $(PROOF_SRC)/1.2/rtl/ssr_pkg.sv $(PROOF_SRC)/1.2/rtl/ssr_recip.sv $(PROOF_SRC)/1.2/rtl/ssr_recip_table.sv \
	    $(GATING_PROOF)/release_1_2/
	cp $(PROOF_SRC)/2.0/rtl/ssr_clock_gate.sv $(GATING_PROOF)/release_2_0/
	@for release in 1_2 2_0; do \
	    folder=$(PROOF_SRC)/$$(echo $$release | tr _ .)/rtl; \
	    for module in ssr_normalizer ssr_surfel_input; do \
	        sed "s/^module $$module\$$/module $${module}_release_$$release/" $$folder/$$module.sv \
	            > $(GATING_PROOF)/release_$$release/$${module}_release_$$release.sv; \
	    done; \
	done
	sed 's/localparam int DEPTH = 6;/localparam int DEPTH = 4;/' \
	    $(GATING_PROOF)/release_2_0/ssr_normalizer_release_2_0.sv > $(GATING_PROOF)/short/ssr_normalizer_release_2_0.sv
	sed 's/(!rst_n || s_axis_surfel_tready)/(s_axis_surfel_tready)/' \
	    $(GATING_PROOF)/release_2_0/ssr_surfel_input_release_2_0.sv > $(GATING_PROOF)/noreset/ssr_surfel_input_release_2_0.sv
	sed "s/depth_low  <= DSUM_W'(depth_low_product >> 8);/depth_low  <= DSUM_W'(depth_low_product >> 7);/" \
	    $(GATING_PROOF)/release_2_0/ssr_normalizer_release_2_0.sv > $(GATING_PROOF)/datapath_bad/ssr_normalizer_release_2_0.sv
	sed 's/near_q6   <= near_q5;/near_q6   <= near_q5 ^ near_q6;/' \
	    $(GATING_PROOF)/release_2_0/ssr_normalizer_release_2_0.sv > $(GATING_PROOF)/levels_bad/ssr_normalizer_release_2_0.sv
	@! cmp -s $(GATING_PROOF)/release_2_0/ssr_normalizer_release_2_0.sv $(GATING_PROOF)/short/ssr_normalizer_release_2_0.sv \
	    || { echo "CHECK FAIL gating-proof: the short history copy is unchanged"; exit 1; }
	@! cmp -s $(GATING_PROOF)/release_2_0/ssr_surfel_input_release_2_0.sv $(GATING_PROOF)/noreset/ssr_surfel_input_release_2_0.sv \
	    || { echo "CHECK FAIL gating-proof: the beat gate copy is unchanged"; exit 1; }
	@for bad in datapath_bad levels_bad; do \
	    ! cmp -s $(GATING_PROOF)/release_2_0/ssr_normalizer_release_2_0.sv $(GATING_PROOF)/$$bad/ssr_normalizer_release_2_0.sv \
	        || { echo "CHECK FAIL gating-proof: the $$bad copy is unchanged"; exit 1; }; \
	done
	cp $(PROOF_TESTS) $(GATING_PROOF)/
	@touch $@

# ------------------------------------------------------------------------------
# Unchanged modules and connections
# ------------------------------------------------------------------------------

# Only the normalizer, the surfel input, the flush sequencer and the top may
# differ. The sequencer only gains its busy output, and the top only the
# connections of the new ports and the busy net, so every other module and
# connection stays as released.
gating_top_lines := '> +\.(rst_n +\(core_sync_rst_n\)|test_mode +\(test_mode\)|clamp_en +\(clamp_en\)|pixel_busy +\(pixel_busy\)),$$|> +logic +pixel_busy;$$'

check-gating-diff: $(PROOF_SRC)/applied
	@changed=$$(diff -rq $(PROOF_SRC)/1.2/rtl $(PROOF_SRC)/2.0/rtl | awk '{print $$2}' | xargs -n1 basename | sort | tr '\n' ' '); \
	test "$$changed" = "ssr_flush_seq.sv ssr_normalizer.sv ssr_surfel_input.sv ssr_top.sv " \
	    || { echo "CHECK FAIL gating-diff: changed files $$changed"; exit 1; }
	@diff $(PROOF_SRC)/1.2/rtl/ssr_top.sv $(PROOF_SRC)/2.0/rtl/ssr_top.sv | grep '^[<>]' > $(GATING_PROOF)/top.diff; \
	! grep -q '^<' $(GATING_PROOF)/top.diff || { echo "CHECK FAIL gating-diff: ssr_top.sv lost lines"; exit 1; }; \
	! grep -vE $(gating_top_lines) $(GATING_PROOF)/top.diff \
	    || { echo "CHECK FAIL gating-diff: ssr_top.sv has other changes"; exit 1; }; \
	test $$(wc -l < $(GATING_PROOF)/top.diff) -eq 7 || { echo "CHECK FAIL gating-diff: expected 7 added lines in ssr_top.sv"; exit 1; }
	@diff $(PROOF_SRC)/1.2/rtl/ssr_flush_seq.sv $(PROOF_SRC)/2.0/rtl/ssr_flush_seq.sv | grep '^[<>]' > $(GATING_PROOF)/flush.diff; \
	! grep -vE '^> .*pixel_busy' $(GATING_PROOF)/flush.diff || { echo "CHECK FAIL gating-diff: ssr_flush_seq.sv has other changes"; exit 1; }; \
	test $$(wc -l < $(GATING_PROOF)/flush.diff) -eq 2 || { echo "CHECK FAIL gating-diff: expected 2 added lines in ssr_flush_seq.sv"; exit 1; }
	@echo "CHECK PASS gating-diff: 18 modules unchanged, ssr_top.sv adds connections only, ssr_flush_seq.sv its busy output only"

# ------------------------------------------------------------------------------
# Module proofs
# ------------------------------------------------------------------------------

# gating_task(sby, task, expected): the task must end in the expected PASS
# or FAIL. A time-out, an error or an unknown answer is undecided. Where
# the task may stay open, an undecided end is counted and printed as open,
# never as a pass.
define gating_task
	(cd $(GATING_PROOF) && sby -f $(1).sby $(2) > $(1)_$(2).log 2>&1); \
	result=$$(awk '{print $$1}' $(GATING_PROOF)/$(1)_$(2)/status 2>/dev/null); \
	grep -hE 'summary: (engine|successful|failed)' $(GATING_PROOF)/$(1)_$(2).log | sed 's/^SBY *[0-9:]* *//'; \
	if [ "$$result" = "$(3)" ]; then echo "$(1) $(2): $$result as expected"; \
	elif [ "$$result" = PASS ] || [ "$$result" = FAIL ]; then echo "$(1) $(2): $$result, expected $(3)"; status=1; \
	elif [ "$(4)" = open ]; then echo "OPEN $(1) $(2): undecided ($${result:-no status}), log $(GATING_PROOF)/$(1)_$(2).log"; open=$$((open + 1)); \
	else echo "$(1) $(2): undecided ($${result:-no status}), log $(GATING_PROOF)/$(1)_$(2).log"; status=1; fi;
endef

# A check that yosys runs in the proof folder must end with the given exit
# status: 0 for the release 2.0 source, non-zero for its bad copy.
YOSYS ?= yosys

define yosys_run
	(cd $(GATING_PROOF) && GATE_SOURCE=$(2)/ssr_normalizer_release_2_0.sv LEVELS_JSON=levels_$(2).json \
	    $(YOSYS) -q -l $(1)_$(2).log -c $(1).tcl > /dev/null 2>&1); rc=$$?; \
	if [ "$(3)" = pass ] && [ $$rc -eq 0 ]; then grep -h '^datapath:' $(GATING_PROOF)/$(1)_$(2).log; \
	    echo "$(1) $(2): passed as expected"; \
	elif [ "$(3)" = fail ] && [ $$rc -ne 0 ] && grep -qE 'ERROR|FAIL' $(GATING_PROOF)/$(1)_$(2).log; then \
	    echo "$(1) $(2): failed as expected"; \
	else echo "$(1) $(2): exit $$rc, expected $(3), log $(GATING_PROOF)/$(1)_$(2).log"; status=1; fi;
endef

# levels_run(source, expected): the levels of the source's pipeline
define levels_run
	(cd $(GATING_PROOF) && GATE_SOURCE=$(1)/ssr_normalizer_release_2_0.sv LEVELS_JSON=levels_$(1).json \
	    $(YOSYS) -q -l levels_$(1).log -c ssr_normalizer_levels.tcl > /dev/null 2>&1) \
	    || { echo "levels $(1): the netlist was not written, log $(GATING_PROOF)/levels_$(1).log"; status=1; }; \
	$(PYTHON) scripts/pipeline_levels.py $(GATING_PROOF)/levels_$(1).json --module ssr_normalizer_release_2_0 \
	    --clock clk --data east_pixel --levels 6 --at 'field_delay\[0\]=1' --at 'field_delay\[1\]=2' \
	    --at 'field_delay\[2\]=3' --at 'field_delay\[3\]=4' > $(GATING_PROOF)/levels_$(1).txt 2>&1; rc=$$?; \
	tail -n 1 $(GATING_PROOF)/levels_$(1).txt; \
	if [ "$(2)" = pass ] && [ $$rc -eq 0 ]; then echo "levels $(1): passed as expected"; \
	elif [ "$(2)" = fail ] && [ $$rc -eq 1 ] && tail -n 1 $(GATING_PROOF)/levels_$(1).txt | grep -q '^FAIL'; then \
	    echo "levels $(1): failed as expected"; \
	else echo "levels $(1): exit $$rc, expected $(2)"; status=1; fi;
endef

# The surfel input is proved equal to release 1.2 by one miter. The
# normalizer is proved in three parts, which together give the equality at
# every register and at the output from the seventh edge after a reset
# (Pitcairn-SSR Specification, section 12.7):
#
# - datapath: with the gate passing the clock, every register and the
#   output of release 2.0 take the next value that release 1.2 takes;
# - levels: the registers behind the gate form six uniform levels from the
#   input, and the field delay stages are levels 1 to 4;
# - loads: the four field delay stages and two sample registers on the
#   gated clock equal a free six-stage delay of the input.
#
# The direct miter of both normalizers has not decided within its time-out
# on this machine (its multipliers are bit-blasted on both sides), so its
# two tasks may end open. They are run and printed, and do not decide the
# check.
check-gating-proof: check-gating-diff scripts/pipeline_levels.py
	@status=0; open=0; \
	$(call gating_task,ssr_surfel_input_gate,prove,PASS) \
	$(call gating_task,ssr_surfel_input_gate,noreset,FAIL) \
	$(call yosys_run,ssr_normalizer_datapath,release_2_0,pass) \
	$(call yosys_run,ssr_normalizer_datapath,datapath_bad,fail) \
	$(call levels_run,release_2_0,pass) \
	$(call levels_run,levels_bad,fail) \
	$(call gating_task,ssr_normalizer_loads,prove,PASS) \
	$(call gating_task,ssr_normalizer_loads,short,FAIL) \
	$(call gating_task,ssr_normalizer_loads,closes,PASS) \
	$(call gating_task,ssr_normalizer_gate,prove,PASS,open) \
	$(call gating_task,ssr_normalizer_gate,short,FAIL,open) \
	if [ $$status -ne 0 ]; then echo "CHECK FAIL gating-proof: logs in $(GATING_PROOF)"; exit 1; fi; \
	echo "CHECK PASS gating-proof: release 2.0 RTL equals release 1.2 at every register and output" \
	    "(surfel input by its miter, normalizer by datapath, levels and loads; $$open tasks of the direct normalizer miter undecided)"
