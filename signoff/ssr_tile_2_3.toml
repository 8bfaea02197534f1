# ------------------------------------------------------------------------------
# ssr_tile_2_3.toml    Release 2.3 tile sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ssr_tile.limits.toml", "signoff/ssr_tile_common.toml"]
design  = "designs/ssr_tile_spares.json"

# The mode files of release 2.1 add the clock transition target.
[vars]
sdc_dir = "constraints/r2.1"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Release 2.0's RTL, synthesized with the wider search of release 2.3 and
# laid out with spare cells.
[files]
synth = "build/r23/ssr_tile/synth.v"
def   = "build/r23/ssr_tile/final.def"
gds   = "build/r23/ssr_tile/final.gds"

# ------------------------------------------------------------------------------
# Power goals
# ------------------------------------------------------------------------------

# Release 1.2 took 7.81 mW at the workload, and clock gating is to recover
# 20% of it.
[[goal]]
figure = "power_mw"
max    = 6.25
