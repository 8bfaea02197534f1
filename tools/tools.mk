# ==============================================================================
# tools.mk    Tool commands and options
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_FLAGS   := -threads $(SYNTH_THREADS)
SYNTH_VERSION  = $(shell $(SYNTH) --version)

# Release 2.0 turns register enables into clock gates, and the proof then
# reads the hints that synthesis writes beside the netlist.
SYNTH_GATING := -clock_gate ICGx1_ASAP7_75t_R
SYNTH_HINTS  := hints

# Release 2.3 searches further for a smaller netlist at the same clock. The
# top aims 4% under the period, since the search alone left the normalizer's
# reciprocal 58 ps short after placement.
ssr_tile_SYNTH_SEARCH := -effort high -tries 4
ssr_top_SYNTH_SEARCH  := -effort high -tries 4 -aim 0.96

# synthesize(top, sdc, out, files, extra) and its summary of out/synth.log
synthesize    = $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_FLAGS) -top $(1) -sdc $(2) -out $(3) -files "$(4)" $(5)
# An SDC line that synthesis cannot run is only a warning (SDC-002), which
# left release 2.1's first netlists without a clock, so the summary fails on it.
synth_summary = ! grep -h 'SDC-002' $(1)/synth.log || { echo "FAIL: $(1)/synth.log: constraints not read"; exit 1; }; \
                grep -h 'FLOW-040' $(1)/synth.log; cat $(1)/synth_flavours.txt

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR         := laypnr
PNR_THREADS := 4
PNR_FLAGS   := -exit -no_splash -threads $(PNR_THREADS)
PNR_VERSION  = $(shell $(PNR) --version)

# Release 2.0 writes the top's timing views with the router's timer set as
# the sign-off timer reads them (no joint-input term).
PNR_VIEW_HOOK := tools/view_timer.tcl

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM         := poppy
SIM_FLAGS   := sim
SIM_VERSION  = $(shell $(SIM) --version)

# Short project checks run in four states from an unknown start, with the
# kit's cell models untimed.
SIM_THREADS    := 4
SIM_CELL_FLAGS := -nospecify

# simulate(list, top, seed, plusargs)
simulate = $(SIM) $(SIM_FLAGS) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
           $(SIM_CELL_FLAGS) -f $(1) --top $(2) --seed $(3) $(4)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV         := eqcheck
EQUIV_THREADS := 4
EQUIV_SCRIPT  := tools/equiv.tcl
EQUIV_JOB     := tools/equiv.yaml
EQUIV_FLAGS   := --config
EQUIV_VERSION  = $(shell $(EQUIV) --version)

# prove(top, netlist, work, clocks, files, extra) and its summary of log
prove = SYNTH="$(SYNTH)" EQUIV="$(EQUIV) $(EQUIV_FLAGS)" tclsh $(EQUIV_SCRIPT) -top $(1) -netlist $(2) -work $(3) \
        -clocks "$(4)" -files "$(5)" -threads $(EQUIV_THREADS) $(6)
equiv_summary = grep -h 'Verdict' $(1)
