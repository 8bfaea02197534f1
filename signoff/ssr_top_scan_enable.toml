# ------------------------------------------------------------------------------
# ssr_top_scan_enable.toml    Top scan enable mode from release 1.2
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Scan enable switching
# ------------------------------------------------------------------------------

[[mode]]
name = "scan_enable"
sdc  = ["$sdc_dir/ssr_top_scan_enable.sdc"]

# The functional interfaces keep their budgets against test_clk, as in
# capture, and scan_en has the chain ports' tester window.
[[timing.port]]
name      = ["s_axis_surfel_*"]
modes     = ["scan_enable"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["m_axis_pix_*"]
modes     = ["scan_enable"]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["scan_enable"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["scan_enable"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In this mode, as in capture, test_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["scan_enable"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while scan_en switches"

