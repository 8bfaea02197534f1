# ------------------------------------------------------------------------------
# ssr_top.toml    Pitcairn-SSR top level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/ssr_top.limits.toml"
design  = "designs/ssr_top.json"
