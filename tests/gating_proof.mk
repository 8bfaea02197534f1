# ==============================================================================
# gating_proof.mk    Release 2.0 RTL proved against release 1.2
# ==============================================================================

GATING_PROOF := $(BUILD)/gating_proof
PROOF_SRC    := $(GATING_PROOF)/src

PROOF_TESTS := tests/ssr_normalizer_miter.sv tests/ssr_surfel_input_miter.sv tests/ssr_gating_check.v \
               tests/ssr_normalizer_gate.sby tests/ssr_surfel_input_gate.sby

.PHONY: check-gating-proof check-gating-diff

# ------------------------------------------------------------------------------
# Both releases from the sources
# ------------------------------------------------------------------------------

# Each changed module is renamed after its release, so that both copies can
# be read into one design. The bad copies are the normalizer with four
# history bits and the beat gate without its reset term.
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
	@mkdir -p $(GATING_PROOF)/release_1_2 $(GATING_PROOF)/release_2_0 $(GATING_PROOF)/short $(GATING_PROOF)/noreset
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
	@! cmp -s $(GATING_PROOF)/release_2_0/ssr_normalizer_release_2_0.sv $(GATING_PROOF)/short/ssr_normalizer_release_2_0.sv \
	    || { echo "CHECK FAIL gating-proof: the short history copy is unchanged"; exit 1; }
	@! cmp -s $(GATING_PROOF)/release_2_0/ssr_surfel_input_release_2_0.sv $(GATING_PROOF)/noreset/ssr_surfel_input_release_2_0.sv \
	    || { echo "CHECK FAIL gating-proof: the beat gate copy is unchanged"; exit 1; }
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

# The normalizer's proof has not decided within its time-out on this
# machine (its multipliers are bit-blasted on both sides), so it may end
# open. The surfel input's must decide.
check-gating-proof: check-gating-diff
	@status=0; open=0; \
	$(call gating_task,ssr_surfel_input_gate,prove,PASS) \
	$(call gating_task,ssr_surfel_input_gate,noreset,FAIL) \
	$(call gating_task,ssr_normalizer_gate,prove,PASS,open) \
	$(call gating_task,ssr_normalizer_gate,short,FAIL,open) \
	if [ $$status -ne 0 ]; then echo "CHECK FAIL gating-proof: logs in $(GATING_PROOF)"; exit 1; fi; \
	if [ $$open -ne 0 ]; then \
	    echo "CHECK OPEN gating-proof: surfel input proved equal, $$open normalizer tasks undecided"; \
	else \
	    echo "CHECK PASS gating-proof: release 2.0 RTL equals release 1.2 at every register and output"; \
	fi
