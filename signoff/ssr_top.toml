# ------------------------------------------------------------------------------
# ssr_top.toml    Pitcairn-SSR top level sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ssr_top.limits.toml", "signoff/ssr_top_common.toml", "signoff/ssr_top_tile_1_0.toml"]
design  = "designs/ssr_top.json"

# Mode files of releases 1.0 to 2.0
[vars]
sdc_dir = "constraints"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/ssr_top/synth.v"
def   = "build/ssr_top/final.def"
gds   = "build/ssr_top/final.gds"

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# The main bench with the boundary file, which drives the tile pins unknown
# at the clamp gates while the rail is off.
[[extra_bench]]
top       = "ssr_tb"
files     = ["model/ssr_model.sv", "tb/ssr_tb_stim.sv", "tb/ssr_tb.sv", "tb/ssr_tb_boundary.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=boundary"]
