# ============================================================================
# ssr_top.cfg.tcl    Top layout settings by stage
# ============================================================================

set top_module          ssr_top
set block_lefs          [list $::env(TILE_LEF)]
# The tile's timing view of each corner, written in a session of its own
set tile_view           [file rootname $::env(TILE_LIB)]
set block_libs          [dict create SS $::env(TILE_LIB) TT ${tile_view}_tt.lib FF ${tile_view}_ff.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set tile_master         ssr_tile
set tile_columns        4
set column_channel      4.0
set fp_core_margin      0.54
set macro_halo          0.54

# The outline and the tile columns were frozen with the RTL, at the sizes
# that the rules below gave for its netlist. Column origins count from the
# core's west edge. Blocks are held to fp_utilization_max and channels to
# channel_max.
set fp_die_width        405.300
set fp_die_height       114.210
set fp_spine_height     11.610
set fp_west_width       6.804
set fp_east_width       20.466
set fp_tile_column_x    {6.804 102.036 197.268 292.500}
set fp_utilization_max  0.54
set channel_max         12.0

# The spine carries the broadcast, the merged return and the tile controls
# on M4 and M6, at most spine_track_use of their tracks, and is at most
# spine_height_max high.
set spine_layers        {M4 M6}
set spine_track_use     0.70
set spine_height_max    12.0
set spine_pins          {in_* cfg_* out_* rst_n scan_en}

# Logic regions are fences sized from the cells that they hold. Registers
# are named by their module, and every other cell joins the region of the
# nearest named cell that drives it.
set fp_cell_density     0.535
set regions {
    west {u_input.* u_control.* u_flush.* u_core_reset_sync.* u_cfg_reset_sync.*
          u_clock_mux_* u_tile_clock_gate*}
    east {u_normalizer.* u_pixel_output.*}
}
set channel_cells       {u_spine.* u_clamp* u_return_merge.*}

# Ports by die edge. Each tile's chains leave on the die edge beyond it, so
# south row tiles use the south edge and north row tiles the north edge.
# The pixel pins keep to pin_east_span um of the east edge about the spine,
# which holds the normalizer's products near the return's entry.
set pin_hor_layers      {M4 M6}
set pin_ver_layers      {M5 M7}
set pin_west            {s_axis_surfel_*}
set pin_west_spine      {clk_core clk_cfg test_clk core_rst_n cfg_rst_n}
set pin_east            {m_axis_pix_*}
set pin_east_span       48.0
set pin_south_west      {s_axil_* rail_pgood}
set pin_south_east      {test_mode scan_en}
set top_scan_first      32

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set tap_row_min_width   $column_channel

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_bumps          $::env(FLOW_DIR)/bumps_ssr_top.csv
set bump_pitch          40.0
set grid_m5_pitch       5.4
set grid_m5_offset      1.5
set grid_m6_pitch       5.4
set grid_m7_pitch       5.4
set grid_spine_m7_pitch 21.6
set grid_block_m7_pitch 2.7
set grid_m8_pitch       5.4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Reset synchronizers have asynchronous resets and stay out of the chains.
# The power-good synchronizer's first stage may sit in a chain but never
# at its end.
set scan_chains         4
set scan_first_chain    32
set scan_clock_ports    {clk_core clk_cfg}
set scan_exclude        {u_core_reset_sync.* u_cfg_reset_sync.*}
set scan_never_last     {u_control.u_pgood_sync.meta_q*}

# ----------------------------------------------------------------------------
# Spine cells
# ----------------------------------------------------------------------------

# Spine rows are counted from the south tile edge. Each tile's clamps take
# the rows next to its pin edge, and each column's return OR the middle
# rows, both under the output pins. Register blocks stand spine_block_width
# flops wide and are centred on the spine. The clamp enable and the tile
# reset reach along the whole spine, so their registers leave the west
# block for the middle of the spine.
set spine_clamp_rows    4
set spine_merge_rows    4
set spine_block_width   8
set spine_clamps        {u_clamp*.g_bit*.u_and}
set spine_merges        {u_return_merge.g_column*.u_or}
set spine_copies        {u_spine.*}
set spine_centre        {u_control.clamp_en* u_control.tile_rst_n*}
set spine_enable_buffer BUFx12f_ASAP7_75t_R
set spine_west_return   {u_return_merge.spine_west_q*}
set spine_east_register {u_return_merge.east_pixel*}

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.60
# The top buffers its ports and repairs at global placement, where every
# new cell inside a fence can still join that fence's group.
set place_buffer_ports  0
set test_control_ports {scan_en test_mode}
set test_control_max_wire 60
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

set cts_buffers         {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_max_skew        30
set cfg_mux             u_clock_mux_cfg.u_mux
set cfg_mux_output      Y
set cfg_balance_buffer  BUFx4_ASAP7_75t_L
set cfg_balance_max     40
set setup_margin        10
set hold_margin         10
set route_bottom_layer  M2
set route_top_layer     M7

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
