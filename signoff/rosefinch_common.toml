# Rosefinch-SLD block sign-off, shared by the base and its changes

include = ["signoff/rosefinch.limits.toml", "signoff/block_common.toml"]
