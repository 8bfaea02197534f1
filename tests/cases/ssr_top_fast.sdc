# ==============================================================================
# ssr_top_fast.sdc    Bad input: clk_core at 800 ps for flat timing
# ==============================================================================

source constraints/ssr_top_func_on.sdc
create_clock -name clk_core -period 800 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
