# ==============================================================================
# ssr_top_common.sdc    Pitcairn-SSR top, margins and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Timing views are written with no_drivers set, because a model would
# count the clock port's driving cell into every arc.
if {![info exists ::no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

set surfel_in  [get_ports {s_axis_surfel_tvalid s_axis_surfel_tdata[*] s_axis_surfel_tuser[*]}]
set surfel_out [get_ports {s_axis_surfel_tready}]
set pixel_out  [get_ports {m_axis_pix_tvalid m_axis_pix_tdata[*] m_axis_pix_tuser m_axis_pix_tlast}]

set axil_in  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                         s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                         s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                         s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# ------------------------------------------------------------------------------
# clk_core: surfel input (west) and pixel output (east)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]

set_input_delay  {*}$core_outside -max 450 $surfel_in
set_input_delay  {*}$core_outside -min 0   $surfel_in
set_output_delay {*}$core_outside -max 450 $surfel_out
set_output_delay {*}$core_outside -min 0   $surfel_out

set_output_delay {*}$core_outside -max 500 $pixel_out
set_output_delay {*}$core_outside -min 0   $pixel_out

# ------------------------------------------------------------------------------
# clk_cfg: AXI4-Lite (south)
# ------------------------------------------------------------------------------

set cfg_outside [at_mean_arrival $cfg_clock]

set_input_delay  {*}$cfg_outside -max 900 $axil_in
set_input_delay  {*}$cfg_outside -min 0   $axil_in
set_output_delay {*}$cfg_outside -max 900 $axil_out
set_output_delay {*}$cfg_outside -min 0   $axil_out

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each mode gives the chain ports its scan_budget. In shift and capture that
# is the tester's 40% of the test clock's cycle. In the functional modes the chains
# are idle and keep a nominal 100 ps on clk_core, so that their ports stay
# constrained without an exception.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max $scan_budget $scan_in
set_input_delay  {*}$core_outside -min 0            $scan_in
set_output_delay {*}$core_outside -max $scan_budget $scan_out
set_output_delay {*}$core_outside -min 0            $scan_out

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# The PMIC level and both port resets have no clock outside the block. Each is
# bounded from its pin to the registers it reaches, which are synchronizer
# inputs in the functional modes. In shift and capture the reset
# synchronizers are bypassed and the tester holds both resets steady.
set_max_delay $core_async_bound -ignore_clock_latency -from [get_ports {rail_pgood core_rst_n}]
set_max_delay $cfg_async_bound  -ignore_clock_latency -from [get_ports cfg_rst_n]

# No hold or removal check on these pins, because they change at any time
# relative to the clocks and the synchronizers absorb any arrival.
set_false_path -hold -from [get_ports {rail_pgood core_rst_n cfg_rst_n}]
