# ------------------------------------------------------------------------------
# ssr_top_tile_1_0.toml    Release 1.0 tile in the top sign-off
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

[[macro]]
name   = "ssr_tile"
lef    = "build/ssr_tile/ssr_tile.lef"
gds    = "build/ssr_tile/final.gds"
report = "build/so_tile/report.json"

[macro.lib]
slow    = "build/ssr_tile/ssr_tile.lib"
typical = "build/ssr_tile/ssr_tile_tt.lib"
fast    = "build/ssr_tile/ssr_tile_ff.lib"

# ------------------------------------------------------------------------------
# Tile power
# ------------------------------------------------------------------------------

# Each tile counts with the workload power of the most active tile row,
# u_tile3 at 7.825 mW, from the tile's power check run once for each row by
# make power-rows (rows 0 to 7 lie between 7.803 and 7.825 mW).
[power]
macro_mw.ssr_tile = 7.825
