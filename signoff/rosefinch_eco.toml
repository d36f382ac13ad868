# Rosefinch-SLD block sign-off of the dropped-start change, made in metal on
# the spare cells of release 1.3

include = "signoff/rosefinch_common.toml"
design = "designs/rosefinch_eco.json"

[vars]
layout = "build/eco"
base = "build/rosefinch"

# Views; synth is the base's netlist with the patched pixel issue logic
# synthesized anew against the base's times at its ports
[files]
synth = "$layout/1_synth_patched.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Everything below Metal1 as released, and the masks that the change holds
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a chip that holds release 1.3 renews only Metal1 to Metal4 and Via1 to Via3"

# The change uses spare cells only, and reroutes only the nets it touches
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# The added bench run must fail on the issue logic of release 1.3
[[fault]]
name = "released_issue_logic"
build = "cp rtl/pixel_issue.sv build/eco/source/rtl/pixel_issue.sv"
fails = "bench"
