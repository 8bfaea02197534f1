# ------------------------------------------------------------------------------
# ssr_top_scan.toml    Top sign-off of the test mode ECO
# ------------------------------------------------------------------------------

include = ["signoff/ssr_top.limits.toml", "signoff/ssr_top_common.toml", "signoff/ssr_top_tile_1_0.toml",
           "signoff/ssr_top_scan_enable.toml"]
design  = "designs/ssr_top_eco.json"

# Mode files of releases 1.0 to 2.0
[vars]
sdc_dir = "constraints"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The RTL is that of release 1.1, so the synthesized netlist is the one of
# the patched RTL. The tile is the release's macro with its views.
[files]
synth = "build/eco/ssr_top/synth.v"
def   = "build/eco_scan/ssr_top/final.def"
gds   = "build/eco_scan/ssr_top/final.gds"

# ------------------------------------------------------------------------------
# Frozen release
# ------------------------------------------------------------------------------

# The start is the release 1.1 top's routed database as its DEF. Each IDLE
# register is removed and a scan flip-flop of a new name takes its nets,
# next to its old place and on its clock leaf, so both names are listed.
[frozen]
start  = "build/eco/ssr_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_flush.open_q*", "u_flush.idle_q*"]
reason = "the ECO replaces the two plain IDLE registers by scan flip-flops of the same drive and Vt; no other released cell moves or leaves its clock leaf"

# Two scan flip-flops, the port buffer, three hold buffers for the SE pin
# that hung on the port net, up to three for the other SE net that missed
# the margin in release 1.1, and up to two for each of the four changed SI
# pins and the two D pins.
[[goal]]
figure = "cells_added"
max    = 21

[[goal]]
figure = "cells_removed"
max    = 2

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
