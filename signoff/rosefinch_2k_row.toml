# Rosefinch-SLD derivative row sign-off

include = ["signoff/rosefinch_2k_row.limits.toml", "signoff/row_common.toml"]
design = "designs/rosefinch_2k_row.json"

# The synthesized row holds the four blocks and no other cell
cells = 4

[vars]
row = "build/rosefinch_2k_row"
block = "build/rosefinch_2k"

# Modes, both from one SDC that reads the mode name
[[mode]]
name = "func"
sdc = ["constraints/rosefinch_2k_row.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosefinch_2k_row.sdc"]

# Views
[files]
synth = "$row/1_synth.v"
def = "$row/6_final.def"
gds = "$row/6_final.gds"

# Hardened block, from its own sign-off run
[[macro]]
name = "rosefinch_2k"
lef = "$block/rosefinch_2k.lef"
gds = "$block/6_final.gds"
lib = { slow = "$block/rosefinch_2k_slow.lib", typical = "$block/rosefinch_2k_typ.lib", fast = "$block/rosefinch_2k_fast.lib" }
