# ------------------------------------------------------------------------------
# ssr_tile.toml    Pitcairn-SSR tile sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ssr_tile.limits.toml"
design  = "designs/ssr_tile.json"
