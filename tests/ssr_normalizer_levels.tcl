# ==============================================================================
# ssr_normalizer_levels.tcl    Release 2.0 normalizer written out for its levels
# ==============================================================================

# Run as yosys -c in the proof folder. GATE_SOURCE names the release 2.0
# normalizer and LEVELS_JSON the netlist to write. The clock gate cell is
# read as the proofs model it (a latch and an AND), and the flattened
# module is written before any mapping, for scripts/pipeline_levels.py.
yosys read_slang --top ssr_normalizer_release_2_0 release_1_2/ssr_pkg.sv release_1_2/ssr_recip_table.sv \
    release_1_2/ssr_recip.sv release_2_0/ssr_clock_gate.sv ssr_icg_model.sv $::env(GATE_SOURCE)
yosys prep -flatten -top ssr_normalizer_release_2_0
yosys memory_map
yosys opt -fast
yosys opt_clean
yosys write_json $::env(LEVELS_JSON)
