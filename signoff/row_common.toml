# Rosefinch-SLD row sign-off, shared by both products

# Bus budgets in scan shift, which the SDC keeps as in func
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# Scan ports, passed straight to the blocks' own scan ports and budgeted alike
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Memories inside the block
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, passed to every block, which samples each through its own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode bypasses each block's synchronizers, and the tester holds the resets static through whole 40 ns cycles"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains of each block are inserted in its layout, and the block's RTL ties scan_out low"
