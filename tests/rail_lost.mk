# ==============================================================================
# rail_lost.mk    Bench run of RAIL_LOST at core reset release
# ==============================================================================

# Included after tests/aborted.mk. The first target runs the test on the
# patched copy of the release. The second runs it on that copy with the
# RAIL_LOST RTL fix taken off again, which is the release 2.2 RTL, and
# passes only when the run fails at its RAIL_LOST read.
RAIL_TEST        := rail_reset
RAIL_BENCH_PATCH := eco/rail_lost/rail_lost_tb.patch
RAIL_FIX         := eco/rail_lost/rail_lost_rtl.patch
RAIL_BENCH_RTL   := $(patsubst $(BUILD)/eco/src/%,%,$(ssr_top_RTL))
RAIL_CHECKS      := $(CHECKS)/rail_lost
RAIL_REVERTED    := $(RAIL_CHECKS)/reverted_src

rail_in_release = $(filter $(RAIL_BENCH_PATCH),$(ECO_PATCHES))

.PHONY: check-rail-bench check-rail-bench-2.2

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# rail_needs(check): fails where the release sources have no such run
rail_needs = @test -n "$(rail_in_release)" \
             || { echo "CHECK FAIL $(1): the release $(RELEASE) sources have no $(RAIL_TEST) run"; exit 1; }

# rail_run(sources, work): one run in its own folder, which keeps run.log and
# the exit status. Relative cell model paths are taken from the checkout.
define rail_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@{ sed 's|^\([^/]\)|$(CURDIR)/\1|' $(CHECKS)/cells/cells.f; \
	   printf '$(abspath $(1))/%s\n' $(RAIL_BENCH_RTL) model/ssr_model.sv tb/ssr_tb_stim.sv tb/ssr_tb.sv; } > $(2)/bench.f
	@cd $(2) && { timeout $(CHECK_SECONDS) $(call simulate,bench.f,ssr_tb,$(CHECK_SEED),+test=$(RAIL_TEST)) \
	    > run.log 2>&1; echo $$? > status; }
endef

# ------------------------------------------------------------------------------
# Release sources
# ------------------------------------------------------------------------------

check-rail-bench: $(ECO_SRC)/applied $(CHECKS)/cells/cells.f
	$(call rail_needs,rail-bench)
	$(call rail_run,$(ECO_SRC),$(RAIL_CHECKS)/release)
	@log=$(RAIL_CHECKS)/release/run.log; status=$$(cat $(RAIL_CHECKS)/release/status); \
	if [ "$$status" = 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "CHECK PASS rail-bench: +test=$(RAIL_TEST) passes on the release $(RELEASE) sources"; \
	else \
	    grep '^BENCH FAIL' $$log | head -3; \
	    echo "CHECK FAIL rail-bench: +test=$(RAIL_TEST) did not pass, exit status $$status, log $$log"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Release sources without the RTL fix
# ------------------------------------------------------------------------------

# The run must end by itself with its error count, and its first error must
# be the RAIL_LOST read. A time-out, a build error or any other first error
# fails the target.
check-rail-bench-2.2: $(ECO_SRC)/applied $(CHECKS)/cells/cells.f
	$(call rail_needs,rail-bench-2.2)
	@rm -rf $(RAIL_REVERTED)
	@mkdir -p $(RAIL_REVERTED)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(RAIL_REVERTED)/
	@patch -R -p1 -s -d $(RAIL_REVERTED) < $(RAIL_FIX) \
	    || { echo "CHECK FAIL rail-bench-2.2: $(RAIL_FIX) does not reverse on the release sources"; exit 1; }
	$(call rail_run,$(RAIL_REVERTED),$(RAIL_CHECKS)/reverted)
	@log=$(RAIL_CHECKS)/reverted/run.log; status=$$(cat $(RAIL_CHECKS)/reverted/status); \
	first=$$(grep '^BENCH FAIL' $$log | head -1); last=$$(grep '^BENCH ' $$log | tail -1); \
	if [ "$$status" != 124 ] && echo "$$last" | grep -Eq '^BENCH FAIL [0-9]+ errors' \
	    && echo "$$first" | grep -q ': STATUS\.RAIL_LOST '; then \
	    echo "$$first"; \
	    echo "CHECK PASS rail-bench-2.2: +test=$(RAIL_TEST) fails on the RAIL_LOST read without the RTL fix"; \
	else \
	    echo "first: $${first:-none}"; \
	    echo "last: $${last:-none}"; \
	    echo "CHECK FAIL rail-bench-2.2: +test=$(RAIL_TEST) did not fail on RAIL_LOST, exit status $$status, log $$log"; \
	    exit 1; \
	fi
