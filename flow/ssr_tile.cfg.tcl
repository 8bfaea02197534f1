# ============================================================================
# ssr_tile.cfg.tcl    Tile layout settings by stage
# ============================================================================

set top_module          ssr_tile
set block_lefs          {}
set block_libs          [dict create]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, at the size that 57.5% of the
# synthesized area gave in the 91 x 50 um aspect. Taps and endcaps take
# about 0.4% of the rows, which leaves the floorplan at the 58% target.
set fp_die_width        91.206
set fp_die_height       50.760
set fp_core_margin      0.54
set fp_utilization_max  0.58
set fp_cell_density     0.575
set fp_aspect           [expr {50.0 / 91.0}]

# Every port lies on the spine edge, which is north in the tile's own frame.
# Groups are listed west to east as fractions of the edge.
set pin_edge            top
set pin_layer           M5
set pin_groups {
    {scan_in*}                  0.01 0.04
    {in_valid in_type* in_pass2 in_data*}  0.05 0.44
    {cfg_band* row_id*}         0.44 0.48
    {clk rst_n scan_en}         0.48 0.52
    {out_pixel*}                0.52 0.95
    {scan_out*}                 0.96 0.99
}

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_pin_layer      M6
set grid_m5_pitch       5.4
set grid_m6_pitch       5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are shared out among the clock ports in proportion to their flops.
set scan_chains         4
set scan_first_chain    0
set scan_clock_ports    {clk}
set scan_exclude        {}
set scan_never_last     {}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers       M2-M5
set clock_layers        M4-M5
set place_density       0.66
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}
set place_buffer_ports  1
set test_control_ports {scan_en}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# LVT buffers keep the tree out of the SLVT share. The skew bound holds the
# port registers near the mean arrival that the port budgets count from.
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_max_skew          20
set cts_gate_direct_sinks 16
set cts_gate_direct_span  10
set cts_gate_tree_span    40
set cts_gate_far_cell     ICGx3_ASAP7_75t_R
set setup_margin          10
set hold_margin           10

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set route_adjustment    0.25
set route_bottom_layer  M2
set route_top_layer     M5

# Each threshold flavour has its own implant layer, so fillers of all three
# flavours are offered to match their neighbours.
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
