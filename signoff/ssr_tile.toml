# ------------------------------------------------------------------------------
# ssr_tile.toml    Pitcairn-SSR tile sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ssr_tile.limits.toml"
design  = "designs/ssr_tile.json"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/ssr_tile/synth.v"
def   = "build/ssr_tile/final.def"
gds   = "build/ssr_tile/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ssr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ssr_tile_shift.sdc"]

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
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched after placement"
