# ------------------------------------------------------------------------------
# ssr_top_common.toml    Top sign-off settings of release and ECO
# ------------------------------------------------------------------------------

# clk_cfg is divided by two from clk_core outside the block, with its rising
# edges aligned to every other clk_core edge, so the two keep a fixed phase.
related_clocks = [["clk_core", "clk_cfg"]]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_on"
sdc  = ["$sdc_dir/ssr_top_func_on.sdc"]

[[mode]]
name = "func_off"
sdc  = ["$sdc_dir/ssr_top_func_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc_dir/ssr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["$sdc_dir/ssr_top_capture.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The chains are idle in the functional modes, and their ports keep a
# nominal outside share of 100 ps so that every port stays constrained.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func_on", "func_off"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Capture keeps the functional budgets of each interface against test_clk,
# and the tester's 4 ns on the chain ports, as shift does.
[[timing.port]]
name      = ["s_axis_surfel_*"]
modes     = ["capture"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["m_axis_pix_*"]
modes     = ["capture"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["capture"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rail_pgood"]
reason = "power-good level from the PMIC, synchronized into clk_core"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func_on", "func_off"]
reason = "asynchronous assertion, released through the clk_core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func_on", "func_off"]
reason = "asynchronous assertion, released through the clk_cfg reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while the chains shift and capture"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "s_axis_surfel_tdata[176]", "s_axis_surfel_tdata[177]", "s_axis_surfel_tdata[178]",
    "s_axis_surfel_tdata[179]", "s_axis_surfel_tdata[180]", "s_axis_surfel_tdata[181]",
    "s_axis_surfel_tdata[182]", "s_axis_surfel_tdata[183]", "s_axis_surfel_tdata[184]",
    "s_axis_surfel_tdata[185]", "s_axis_surfel_tdata[186]", "s_axis_surfel_tdata[187]",
    "s_axis_surfel_tdata[188]", "s_axis_surfel_tdata[189]", "s_axis_surfel_tdata[190]",
    "s_axis_surfel_tdata[191]", "s_axis_surfel_tdata[192]", "s_axis_surfel_tdata[193]",
    "s_axis_surfel_tdata[194]", "s_axis_surfel_tdata[195]", "s_axis_surfel_tdata[196]",
    "s_axis_surfel_tdata[197]", "s_axis_surfel_tdata[198]", "s_axis_surfel_tdata[199]",
    "s_axis_surfel_tdata[200]", "s_axis_surfel_tdata[201]", "s_axis_surfel_tdata[202]",
    "s_axis_surfel_tdata[203]", "s_axis_surfel_tdata[204]", "s_axis_surfel_tdata[205]",
    "s_axis_surfel_tdata[206]", "s_axis_surfel_tdata[207]", "s_axis_surfel_tdata[208]",
    "s_axis_surfel_tdata[209]", "s_axis_surfel_tdata[210]", "s_axis_surfel_tdata[211]",
    "s_axis_surfel_tdata[212]", "s_axis_surfel_tdata[213]", "s_axis_surfel_tdata[214]",
    "s_axis_surfel_tdata[215]", "s_axis_surfel_tdata[216]", "s_axis_surfel_tdata[217]",
    "s_axis_surfel_tdata[218]", "s_axis_surfel_tdata[219]", "s_axis_surfel_tdata[220]",
    "s_axis_surfel_tdata[221]", "s_axis_surfel_tdata[222]", "s_axis_surfel_tdata[223]",
    "s_axis_surfel_tdata[224]", "s_axis_surfel_tdata[225]", "s_axis_surfel_tdata[226]",
    "s_axis_surfel_tdata[227]", "s_axis_surfel_tdata[228]", "s_axis_surfel_tdata[229]",
    "s_axis_surfel_tdata[230]", "s_axis_surfel_tdata[231]", "s_axis_surfel_tdata[232]",
    "s_axis_surfel_tdata[233]", "s_axis_surfel_tdata[234]", "s_axis_surfel_tdata[235]",
    "s_axis_surfel_tdata[236]", "s_axis_surfel_tdata[237]", "s_axis_surfel_tdata[238]",
    "s_axis_surfel_tdata[239]", "s_axis_surfel_tdata[240]", "s_axis_surfel_tdata[241]",
    "s_axis_surfel_tdata[242]", "s_axis_surfel_tdata[243]", "s_axis_surfel_tdata[244]",
    "s_axis_surfel_tdata[245]", "s_axis_surfel_tdata[246]", "s_axis_surfel_tdata[247]",
    "s_axis_surfel_tdata[248]", "s_axis_surfel_tdata[249]", "s_axis_surfel_tdata[250]",
    "s_axis_surfel_tdata[251]", "s_axis_surfel_tdata[252]", "s_axis_surfel_tdata[253]",
    "s_axis_surfel_tdata[254]", "s_axis_surfel_tdata[255]",
]
reason = "reserved bits of the attribute beat, which the interface specification ignores"

[[allow]]
what   = "unread_input"
names  = [
    "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
    "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]",
    "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
    "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
    "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
    "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
    "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]",
    "s_axil_wstrb[3]",
]
reason = "no register has a writable bit above bit 11, so these data bits and their byte strobes are never stored"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The sources are points on the M9 straps under each 16 um bump pad of
# flow/bumps_ssr_top.csv, generated by scripts/power_sources.py from the
# routed DEF.
[power]
workload          = "test=workload"
from_ns           = "pass2_from_ns"
to_ns             = "pass2_to_ns"
sources.VDD = [
    ["M9", 19.850, 50.705], ["M9", 19.850, 53.905], ["M9", 19.850, 57.105],
    ["M9", 19.850, 60.305], ["M9", 19.850, 63.505], ["M9", 217.850, 50.705],
    ["M9", 217.850, 53.905], ["M9", 217.850, 57.105], ["M9", 217.850, 60.305],
    ["M9", 217.850, 63.505], ["M9", 377.850, 50.705], ["M9", 377.850, 53.905],
    ["M9", 377.850, 57.105], ["M9", 377.850, 60.305], ["M9", 377.850, 63.505],
]
sources.VDD_SPLAT = [
    ["M9", 23.850, 10.705], ["M9", 23.850, 13.905], ["M9", 23.850, 17.105],
    ["M9", 23.850, 20.305], ["M9", 23.850, 23.505], ["M9", 59.850, 10.705],
    ["M9", 59.850, 13.905], ["M9", 59.850, 17.105], ["M9", 59.850, 20.305],
    ["M9", 59.850, 23.505], ["M9", 139.850, 10.705], ["M9", 139.850, 13.905],
    ["M9", 139.850, 17.105], ["M9", 139.850, 20.305], ["M9", 139.850, 23.505],
    ["M9", 179.850, 10.705], ["M9", 179.850, 13.905], ["M9", 179.850, 17.105],
    ["M9", 179.850, 20.305], ["M9", 179.850, 23.505], ["M9", 259.850, 10.705],
    ["M9", 259.850, 13.905], ["M9", 259.850, 17.105], ["M9", 259.850, 20.305],
    ["M9", 259.850, 23.505], ["M9", 299.850, 10.705], ["M9", 299.850, 13.905],
    ["M9", 299.850, 17.105], ["M9", 299.850, 20.305], ["M9", 299.850, 23.505],
    ["M9", 381.850, 10.705], ["M9", 381.850, 13.905], ["M9", 381.850, 17.105],
    ["M9", 381.850, 20.305], ["M9", 381.850, 23.505], ["M9", 23.850, 90.705],
    ["M9", 23.850, 93.905], ["M9", 23.850, 97.105], ["M9", 23.850, 100.305],
    ["M9", 23.850, 103.505], ["M9", 99.850, 90.705], ["M9", 99.850, 93.905],
    ["M9", 99.850, 97.105], ["M9", 99.850, 100.305], ["M9", 99.850, 103.505],
    ["M9", 139.850, 90.705], ["M9", 139.850, 93.905], ["M9", 139.850, 97.105],
    ["M9", 139.850, 100.305], ["M9", 139.850, 103.505], ["M9", 221.850, 90.705],
    ["M9", 221.850, 93.905], ["M9", 221.850, 97.105], ["M9", 221.850, 100.305],
    ["M9", 221.850, 103.505], ["M9", 259.850, 90.705], ["M9", 259.850, 93.905],
    ["M9", 259.850, 97.105], ["M9", 259.850, 100.305], ["M9", 259.850, 103.505],
    ["M9", 339.850, 90.705], ["M9", 339.850, 93.905], ["M9", 339.850, 97.105],
    ["M9", 339.850, 100.305], ["M9", 339.850, 103.505],
]
sources.VSS = [
    ["M9", 103.850, 10.705], ["M9", 103.850, 13.905], ["M9", 103.850, 17.105],
    ["M9", 103.850, 20.305], ["M9", 103.850, 23.505], ["M9", 225.850, 10.705],
    ["M9", 225.850, 13.905], ["M9", 225.850, 17.105], ["M9", 225.850, 20.305],
    ["M9", 225.850, 23.505], ["M9", 343.850, 10.705], ["M9", 343.850, 13.905],
    ["M9", 343.850, 17.105], ["M9", 343.850, 20.305], ["M9", 343.850, 23.505],
    ["M9", 63.850, 50.705], ["M9", 63.850, 53.905], ["M9", 63.850, 57.105],
    ["M9", 63.850, 60.305], ["M9", 63.850, 63.505], ["M9", 103.850, 50.705],
    ["M9", 103.850, 53.905], ["M9", 103.850, 57.105], ["M9", 103.850, 60.305],
    ["M9", 103.850, 63.505], ["M9", 143.850, 50.705], ["M9", 143.850, 53.905],
    ["M9", 143.850, 57.105], ["M9", 143.850, 60.305], ["M9", 143.850, 63.505],
    ["M9", 183.850, 50.705], ["M9", 183.850, 53.905], ["M9", 183.850, 57.105],
    ["M9", 183.850, 60.305], ["M9", 183.850, 63.505], ["M9", 263.850, 50.705],
    ["M9", 263.850, 53.905], ["M9", 263.850, 57.105], ["M9", 263.850, 60.305],
    ["M9", 263.850, 63.505], ["M9", 303.850, 50.705], ["M9", 303.850, 53.905],
    ["M9", 303.850, 57.105], ["M9", 303.850, 60.305], ["M9", 303.850, 63.505],
    ["M9", 343.850, 50.705], ["M9", 343.850, 53.905], ["M9", 343.850, 57.105],
    ["M9", 343.850, 60.305], ["M9", 343.850, 63.505], ["M9", 63.850, 90.705],
    ["M9", 63.850, 93.905], ["M9", 63.850, 97.105], ["M9", 63.850, 100.305],
    ["M9", 63.850, 103.505], ["M9", 183.850, 90.705], ["M9", 183.850, 93.905],
    ["M9", 183.850, 97.105], ["M9", 183.850, 100.305], ["M9", 183.850, 103.505],
    ["M9", 303.850, 90.705], ["M9", 303.850, 93.905], ["M9", 303.850, 97.105],
    ["M9", 303.850, 100.305], ["M9", 303.850, 103.505], ["M9", 385.850, 90.705],
    ["M9", 385.850, 93.905], ["M9", 385.850, 97.105], ["M9", 385.850, 100.305],
    ["M9", 385.850, 103.505],
]
