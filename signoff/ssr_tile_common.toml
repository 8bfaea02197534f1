# ------------------------------------------------------------------------------
# ssr_tile_common.toml    Tile sign-off settings of every release
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$sdc_dir/ssr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc_dir/ssr_tile_shift.sdc"]

# scan_en free, so that it is timed to every SE pin in both directions
[[mode]]
name = "scan_enable"
sdc  = ["$sdc_dir/ssr_tile_scan_enable.sdc"]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# In the scan_enable mode the tile clock is test_clk, as in shift.
[[timing.clock]]
name           = ["test_clk"]
modes          = ["scan_enable"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The idle chains keep 0.5 ns in functional mode, the loosest budget of the
# tile, and the spine ports and the shift ports tighten it.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name     = ["rst_n", "in_valid", "in_type*", "in_pass2", "in_data*", "cfg_band*", "row_id*"]
input_ns = [0.0, 0.65]

[[timing.port]]
name      = ["out_pixel*"]
output_ns = [0.0, 0.75]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "scan_enable"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["scan_en"]
modes    = ["scan_enable"]
input_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement"

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# The main bench with the boundary file, which drives the tile pins unknown
# at the clamp gates while the rail is off.
[[extra_bench]]
top       = "ssr_tb"
files     = [
    "rtl/ssr_pkg.sv", "rtl/ssr_clamp.sv", "rtl/ssr_clock_gate.sv", "rtl/ssr_clock_mux.sv",
    "rtl/ssr_control.sv", "rtl/ssr_flush_seq.sv", "rtl/ssr_merge_column.sv", "rtl/ssr_normalizer.sv",
    "rtl/ssr_pixel_output.sv", "rtl/ssr_recip.sv", "rtl/ssr_recip_table.sv", "rtl/ssr_reset_sync.sv",
    "rtl/ssr_return_merge.sv", "rtl/ssr_spine.sv", "rtl/ssr_surfel_input.sv", "rtl/ssr_sync.sv",
    "rtl/ssr_top.sv", "model/ssr_model.sv", "tb/ssr_tb_stim.sv", "tb/ssr_tb.sv", "tb/ssr_tb_boundary.sv",
]
timescale = "1ns/1ps"
plusargs  = ["+test=boundary"]
