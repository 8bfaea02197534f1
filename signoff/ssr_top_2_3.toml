# ------------------------------------------------------------------------------
# ssr_top_2_3.toml    Release 2.3 top sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ssr_top.limits.toml", "signoff/ssr_top_common.toml", "signoff/ssr_top_scan_enable.toml"]
design  = "designs/ssr_top_2_3.json"

# The mode files of release 2.1 add the clock transition target.
[vars]
sdc_dir = "constraints/r2.1"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The RTL is the copy with the IDLE, gating, ABORTED and RAIL_LOST patches
# applied, laid out anew.
[files]
synth = "build/r23/ssr_top/synth.v"
def   = "build/r23/ssr_top/final.def"
gds   = "build/r23/ssr_top/final.gds"

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

[[macro]]
name   = "ssr_tile"
lef    = "build/r23/ssr_tile/ssr_tile.lef"
gds    = "build/r23/ssr_tile/final.gds"
report = "build/r23/so_tile/report.json"

[macro.lib]
slow    = "build/r23/ssr_tile/ssr_tile.lib"
typical = "build/r23/ssr_tile/ssr_tile_tt.lib"
fast    = "build/r23/ssr_tile/ssr_tile_ff.lib"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each tile counts with the workload power of the most active row of the
# release 2.3 tile, u_tile3 at 5.960 mW, from the tile's power check run
# once for each row by make power-rows (rows 0 to 7 lie between 5.936 and
# 5.960 mW).
[power]
macro_mw.ssr_tile = 5.960

# Release 1.2 took 71.07 mW with its tiles and 8.47 mW of its own.
[[goal]]
figure = "power_mw"
max    = 56.5

[[goal]]
figure = "own_power_mw"
value  = "power_mw - macro_power_mw"
max    = 6.35

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "ssr_tb"
files     = ["build/r23/eco/src/model/ssr_model.sv", "build/r23/eco/src/tb/ssr_tb_stim.sv",
             "build/r23/eco/src/tb/ssr_tb.sv", "build/r23/eco/src/tb/ssr_tb_boundary.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=boundary"]

# The design file holds the twelve runs that the design check allows, so
# the RAIL_LOST run of release 2.3 is a bench of its own.
[[extra_bench]]
top       = "ssr_tb"
files     = ["build/r23/eco/src/model/ssr_model.sv", "build/r23/eco/src/tb/ssr_tb_stim.sv",
             "build/r23/eco/src/tb/ssr_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=rail_reset"]
