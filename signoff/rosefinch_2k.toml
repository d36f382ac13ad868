# Rosefinch-SLD derivative block sign-off

include = ["signoff/rosefinch_2k.limits.toml", "signoff/block_common.toml"]
design = "designs/rosefinch_2k.json"

# Where the flow wrote the block, changed by -D layout=DIR for a trial
[vars]
layout = "build/rosefinch_2k"

# Views
[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The bench must fail on the pixel issue logic of release 1.3
[[fault]]
name = "released_issue_logic"
patch = "tests/faults/released_issue_logic.patch"
fails = "bench"

# The memory test must fail on each memory defect planted in a wrapper. The
# main line's four come first, and the defects of LB1 follow them.
[[fault]]
name = "lb_stuck_bit"
patch = "tests/faults/lb_stuck_bit.patch"
fails = "bench:run/test=memory_test"

[[fault]]
name = "ref2_address_alias"
patch = "tests/faults/ref2_address_alias.patch"
fails = "bench:run/test=memory_test"

[[fault]]
name = "pend0_mask_leak"
patch = "tests/faults/pend0_mask_leak.patch"
fails = "bench:run/test=memory_test"

[[fault]]
name = "pend1_read_invert"
patch = "tests/faults/pend1_read_invert.patch"
fails = "bench:run/test=memory_test"

# Defects of LB1
[[fault]]
name = "lb1_stuck_bit"
patch = "tests/faults/lb1_stuck_bit.patch"
fails = "bench:run/test=memory_test"

# Two defects at once, of which the status must name LB1
[[fault]]
name = "lb1_pend0_pair"
patch = "tests/faults/lb1_pend0_pair.patch"
fails = "bench:run/test=memory_test"
