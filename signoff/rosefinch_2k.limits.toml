# Rosefinch-SLD derivative for rows up to 2,048 pixels: limits from the
# specification
kind = "block"
kit = "ihp-sg13g2"
cells = 45000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Compute clock at 130 MHz, and at 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Configuration clock, asynchronous
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Through buses, budgeted to the adjacent instance
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 15

# Register port, from the chip's register block across the die
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_2"
load_ff = 25

# Drivers and loads of every other port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# Sustained throughput of the workload run at eight cycles a pixel
[[goal]]
figure = "bench_mpixels_per_s"
min = 16.25

# Outline: 53% starting utilization, three times as tall as wide, with
# 395,000 um2 of standard cells at synthesis, eight SRAMs (877,780 um2) and
# the 1,024-pixel block's margins between die and core
[[goal]]
figure = "die_area_um2"
max = 2477000

# Power at the workload: 1.0 mW under the 41.0 mW that a chip budgets for
# an instance, for the error of an estimate from one workload's activity
[[goal]]
figure = "power_mw"
max = 40.0
