# Rosefinch-SLD row sign-off on the blocks of the dropped-start change

include = "signoff/rosefinch_row_common.toml"
design = "designs/rosefinch_row_eco.json"

# The synthesized row holds the four blocks and no other cell
cells = 4

[vars]
row = "build/eco_row"
block = "build/eco"

# Views
[files]
synth = "$row/1_synth.v"
def = "$row/6_final.def"
gds = "$row/6_final.gds"

# Hardened block, from its own sign-off run
[[macro]]
name = "rosefinch"
lef = "$block/rosefinch.lef"
gds = "$block/6_final.gds"
lib = { slow = "$block/rosefinch_slow.lib", typical = "$block/rosefinch_typ.lib", fast = "$block/rosefinch_fast.lib" }

