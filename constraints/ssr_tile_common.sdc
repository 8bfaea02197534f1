# ==============================================================================
# ssr_tile_common.sdc    Pitcairn-SSR tile, margins and spine budgets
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

set spine_in  [get_ports {rst_n in_valid in_type[*] in_pass2 in_data[*] cfg_band[*] row_id[*]}]
set spine_out [get_ports {out_pixel[*]}]

# Timing views are written with no_drivers set, because an abstract would
# count the clock port's driving cell into every arc.
if {![info exists ::no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Spine budgets
# ------------------------------------------------------------------------------

# Every tile input comes from a top register and every output goes through a
# clamp and the return merge to the east register. At SS the broadcast takes
# about 460 ps and the return about 640 ps of the 970 ps left after
# uncertainty. The tile keeps 320 ps from pin to register and 220 ps from
# register to pin, about twice what a register at the pin needs, and the top
# keeps 190 ps and 110 ps over its spine estimates.
source /opt/signoff/sdc.tcl
set spine_outside [at_mean_arrival $tile_clock]

set_input_delay  {*}$spine_outside -max 650 $spine_in
set_input_delay  {*}$spine_outside -min 0   $spine_in
set_output_delay {*}$spine_outside -max 750 $spine_out
set_output_delay {*}$spine_outside -min 0   $spine_out

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$spine_outside -max $scan_budget $scan_in
set_input_delay  {*}$spine_outside -min 0            $scan_in
set_output_delay {*}$spine_outside -max $scan_budget $scan_out
set_output_delay {*}$spine_outside -min 0            $scan_out
