# ------------------------------------------------------------------------------
# ssr_top_aborted.toml    Release 2.2 top sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/ssr_top.limits.toml", "signoff/ssr_top_common.toml", "signoff/ssr_top_scan_enable.toml"]
design  = "designs/ssr_top_aborted.json"

# The mode files of release 2.1 add the clock transition target.
[vars]
sdc_dir = "constraints/r2.1"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The RTL is the copy with the IDLE, gating and ABORTED patches applied, and
# the synthesized netlist is that of the patched RTL. The layout is the
# metal-only ECO on the release 2.1 top.
[files]
synth = "build/spares/aborted/ssr_top/synth.v"
def   = "build/spares/aborted/ssr_top/final.def"
gds   = "build/spares/aborted/ssr_top/final.gds"

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

# The start is the release 2.1 top's routed database as its DEF. The change
# reconnects spare cells only, so the cells, their places and the fill stay
# (base layers). The new nets are routed on M2 to M7 with vias V1 to V6, and
# each new V1 on a cell pin has its enclosure on M1, so V0 and the supply
# layers V7, M8, V8 and M9 are kept too.
[frozen]
start  = "build/spares/ssr_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V0", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The 32 nets that gain or lose a pin and up to four neighbours that the
# detailed router moves (Pitcairn-SSR Specification, section 14.5).
[[goal]]
figure = "nets_rerouted"
max    = 36

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

[[macro]]
name   = "ssr_tile"
lef    = "build/spares/ssr_tile/ssr_tile.lef"
gds    = "build/spares/ssr_tile/final.gds"
report = "build/spares/so_tile/report.json"

[macro.lib]
slow    = "build/spares/ssr_tile/ssr_tile.lib"
typical = "build/spares/ssr_tile/ssr_tile_tt.lib"
fast    = "build/spares/ssr_tile/ssr_tile_ff.lib"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each tile counts with the workload power of the most active row of the
# release 2.1 tile, u_tile3 at 5.918 mW, from the tile's power check run once
# for each row by make power-rows (rows 0 to 7 lie between 5.894 and
# 5.918 mW).
[power]
macro_mw.ssr_tile = 5.918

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
files     = ["build/spares/aborted/src/model/ssr_model.sv", "build/spares/aborted/src/tb/ssr_tb_stim.sv",
             "build/spares/aborted/src/tb/ssr_tb.sv", "build/spares/aborted/src/tb/ssr_tb_boundary.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=boundary"]
