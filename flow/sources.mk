# ==============================================================================
# sources.mk    Patched copy of a release's sources
# ==============================================================================

# The frozen RTL, model, bench and tests stay as they are, so that make
# rebuilds release 1.0. Each later release applies its patches in order to a
# copy under $(ECO): the IDLE patches, the gating patches, then those that
# RELEASE_PATCHES adds.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(GATING_PATCHES) $(RELEASE_PATCHES)

eco_copy    = $(patsubst %,$(ECO_SRC)/%,$(1))
eco_sources = $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/*.sv)

.PHONY: eco-src

$(ECO_SRC)/patch.hash: FORCE
	$(call stamp,eco sources,$(ECO_PATCHES) $(eco_sources))

$(ECO_SRC)/applied: $(ECO_SRC)/patch.hash
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(call eco_copy,$(eco_sources)): $(ECO_SRC)/applied ;

eco-src: $(ECO_SRC)/applied
