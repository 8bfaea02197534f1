# ==============================================================================
# aborted.mk    Bench runs and mutants of STATUS.ABORTED
# ==============================================================================

# The runs take the release's patched copy. The bench takes the top's RTL
# from it, whichever release selects the list.
ABORTED_SRC       ?= $(ECO_SRC)
ABORTED_MUTANTS   := $(sort $(wildcard eco/aborted/mutants/*.patch))
ABORTED_BENCH_RTL := $(patsubst $(BUILD)/eco/src/%,%,$(ssr_top_RTL))
ABORTED_CHECKS    := $(CHECKS)/aborted

# The release 2.1 runs and the ABORTED run, a seed after the colon
ABORTED_RUNS := workload back2back power resets crossings registers edges random:1 random:2 \
                idle idle_power aborted

aborted_simulate = $(call simulate,bench.f,ssr_tb,$(CHECK_SEED),)

.PHONY: check-aborted-bench check-aborted-mutants

# ------------------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------------------

check-aborted-bench: $(ABORTED_SRC)/applied $(CHECKS)/cells/cells.f
	ABORTED_SRC=$(abspath $(ABORTED_SRC)) WORK=$(abspath $(ABORTED_CHECKS)/bench) \
	    CELLS=$(CHECKS)/cells/cells.f RTL="$(ABORTED_BENCH_RTL)" LIMIT=$(CHECK_SECONDS) \
	    SIMULATE='$(aborted_simulate)' sh tests/aborted_runs.sh $(ABORTED_RUNS)

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

check-aborted-mutants: $(ABORTED_SRC)/applied $(CHECKS)/cells/cells.f
	ECO_SRC=$(ABORTED_SRC) WORK=$(abspath $(ABORTED_CHECKS)/mutants) CELLS=$(CHECKS)/cells/cells.f \
	    RTL="$(ABORTED_BENCH_RTL)" LIMIT=$(CHECK_SECONDS) SIMULATE='$(aborted_simulate)' \
	    sh tests/eco_mutants.sh $(ABORTED_MUTANTS)
