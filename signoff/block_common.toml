# Rosefinch-SLD block sign-off, shared by both products

# Modes, both from one SDC that reads the mode name
[[mode]]
name = "func"
sdc = ["constraints/rosefinch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosefinch.sdc"]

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

# Scan ports, budgeted as the bus in func and from the tester in shift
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

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each sampled by a two-flop synchronizer in every clock that it clears; scan_mode, which bypasses them, is held low"

# Register handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "request level, registered in cfg_clk and taken into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_level"]
reason = "acknowledge level, registered in clk and taken into cfg_clk through a two-flop synchronizer"

# Register words held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write", "u_bridge.access_address", "u_bridge.access_data"]
reason = "request fields, captured in cfg_clk as the request rises and read in clk only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_hold"]
reason = "read data, held in clk from the access and loaded in cfg_clk only when the synchronized acknowledge rises"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and the RTL ties scan_out low"

# Activity for power
[power]
workload = "test=workload"
