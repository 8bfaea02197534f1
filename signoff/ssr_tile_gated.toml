# ------------------------------------------------------------------------------
# ssr_tile_gated.toml    Release 2.0 tile sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ssr_tile.limits.toml", "signoff/ssr_tile_common.toml"]
design  = "designs/ssr_tile.json"

# Mode files of releases 1.0 to 2.0
[vars]
sdc_dir = "constraints"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

[files]
synth = "build/gated/ssr_tile/synth.v"
def   = "build/gated/ssr_tile/final.def"
gds   = "build/gated/ssr_tile/final.gds"

# ------------------------------------------------------------------------------
# Power goals
# ------------------------------------------------------------------------------

# Release 1.2 took 7.81 mW at the workload. Clock gating is to recover 20%.
[[goal]]
figure = "power_mw"
max    = 6.25
