# ==============================================================================
# test_mode.mk    Test mode rule on legal and illegal sequences
# ==============================================================================

.PHONY: check-test-mode-rule

checks: check-test-mode-rule

test_mode_bench := tests/ssr_test_mode_check.sv tests/ssr_test_mode_bad_tb.sv
test_mode_list  := $(CHECKS)/test_mode/bench.f
test_mode_top   := ssr_test_mode_bad_tb

# The line that each illegal run must print
test_mode_clock_high := ^CHECK FAIL test_mode: changed to 0 with clk_core 0, clk_cfg 0, test_clk 1 at
test_mode_reset_low  := ^CHECK FAIL test_mode: core_rst_n 0, cfg_rst_n 1 while test_mode is 1 at

# test_mode_break(run): the run must fail, and on the checker's line
define test_mode_break
	@if $(call sim_run,test_mode/$(1),$(test_mode_list),$(test_mode_top),+run=$(1)) > /dev/null; then \
	    echo "CHECK FAIL test_mode_rule: run $(1) passes, log $(CHECKS)/test_mode/$(1).log"; exit 1; fi
	@line=$$(grep -m 1 -E '$(test_mode_$(1))' $(CHECKS)/test_mode/$(1).log) \
	    || { echo "CHECK FAIL test_mode_rule: run $(1) failed without the checker's line, log $(CHECKS)/test_mode/$(1).log"; exit 1; }; \
	    echo "note $(1) failed on $${line#CHECK FAIL }"
endef

check-test-mode-rule:
	@mkdir -p $(CHECKS)/test_mode
	@printf '%s\n' $(test_mode_bench) > $(test_mode_list)
	$(call sim_run,test_mode/legal,$(test_mode_list),$(test_mode_top),+run=legal)
	$(call test_mode_break,clock_high)
	$(call test_mode_break,reset_low)
	@echo "CHECK PASS test_mode_rule: the legal sequence passes, clock_high and reset_low fail"
