# ------------------------------------------------------------------------------
# ssr_top_eco.toml    Top sign-off of the STATUS.IDLE ECO
# ------------------------------------------------------------------------------

include = ["signoff/ssr_top.limits.toml", "signoff/ssr_top_common.toml", "signoff/ssr_top_tile_1_0.toml"]
design  = "designs/ssr_top_eco.json"

# Mode files of releases 1.0 to 2.0
[vars]
sdc_dir = "constraints"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The synthesized netlist is that of the patched RTL, which the ECO netlist
# is proved against. The tile is the release's macro with its views.
[files]
synth = "build/eco/ssr_top/synth.v"
def   = "build/eco/ssr_top/final.def"
gds   = "build/eco/ssr_top/final.gds"

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

# The start is the released top's routed database as its DEF, since the
# sign-off reads DEF and not the router's database revision.
[frozen]
start  = "build/ssr_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the change is an ECO on the routed release 1.0 top: new cells go into free sites and no released cell moves"

# The change has 15 cells, and each of its three new or changed endpoints
# may take three delay or buffer cells for hold or slew.
[[goal]]
figure = "cells_added"
max    = 24

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

[[extra_bench]]
top       = "ssr_tb"
files     = ["build/eco/src/model/ssr_model.sv", "build/eco/src/tb/ssr_tb_stim.sv", "build/eco/src/tb/ssr_tb.sv",
             "build/eco/src/tb/ssr_tb_boundary.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=boundary"]
