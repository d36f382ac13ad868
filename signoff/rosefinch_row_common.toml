# Rosefinch-SLD row sign-off, shared by the row on the base and on its changes

include = ["signoff/rosefinch_row.limits.toml", "signoff/row_common.toml"]

# Modes, both from one SDC that reads the mode name
[[mode]]
name = "func"
sdc = ["constraints/rosefinch_row.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rosefinch_row.sdc"]
