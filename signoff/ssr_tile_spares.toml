# ------------------------------------------------------------------------------
# ssr_tile_spares.toml    Release 2.1 tile sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ssr_tile.limits.toml", "signoff/ssr_tile_common.toml"]
design  = "designs/ssr_tile_spares.json"

# The mode files of release 2.1 add the clock transition target.
[vars]
sdc_dir = "constraints/r2.1"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Release 2.0's RTL, laid out with spare cells.
[files]
synth = "build/spares/ssr_tile/synth.v"
def   = "build/spares/ssr_tile/final.def"
gds   = "build/spares/ssr_tile/final.gds"

# ------------------------------------------------------------------------------
# Power goals
# ------------------------------------------------------------------------------

# Release 1.2 took 7.81 mW at the workload, and clock gating is to recover
# 20% of it. The spares keep that bound.
[[goal]]
figure = "power_mw"
max    = 6.25
