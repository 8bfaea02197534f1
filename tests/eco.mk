# ==============================================================================
# eco.mk    Mutants of the IDLE logic on the patched sources
# ==============================================================================

# The Makefile no longer includes this file (README, releases).
# Included after flow/eco.mk, which sets ECO_SRC.
ECO_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))

.PHONY: check-eco-mutants

check-eco-mutants: $(ECO_SRC)/applied $(CHECKS)/cells/cells.f
	ECO_SRC=$(ECO_SRC) WORK=$(abspath $(CHECKS)/eco_mutants) CELLS=$(CHECKS)/cells/cells.f RTL="$(ssr_top_RTL)" \
	    LIMIT=$(CHECK_SECONDS) SIMULATE='$(call simulate,bench.f,ssr_tb,$(CHECK_SEED),)' \
	    sh tests/eco_mutants.sh $(ECO_MUTANTS)
