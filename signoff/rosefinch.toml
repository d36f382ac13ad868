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
