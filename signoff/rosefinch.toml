# Rosefinch-SLD block sign-off

include = "signoff/rosefinch_common.toml"
design = "designs/rosefinch.json"

# Where the flow wrote the block, changed by -D layout=DIR for a trial
[vars]
layout = "build/rosefinch"

# Views
[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The run of dropped starts must fail on the pixel issue logic of release 1.3
[[fault]]
name = "released_issue_logic"
patch = "tests/faults/released_issue_logic.patch"
fails = "bench"
