# ------------------------------------------------------------------------------
# ssr_tile.toml    Pitcairn-SSR tile sign-off configuration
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
synth = "build/ssr_tile/synth.v"
def   = "build/ssr_tile/final.def"
gds   = "build/ssr_tile/final.gds"
