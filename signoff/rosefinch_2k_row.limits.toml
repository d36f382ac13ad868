# Row of four abutted instances of the 2,048-pixel derivative: limits from
# the specification
kind = "block"
kit = "ihp-sg13g2"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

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

# The chip's register clocks, virtual: the edge at the chip's registers and
# at the blocks' registers, from which the row's port budgets may count
[[timing.clock]]
name = "clk_chip"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "clk_chip"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = "cfg_clk_chip"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true

# Through buses at the row's ends, budgeted to the adjacent block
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

# Register ports, from the chip's register block across the die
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
