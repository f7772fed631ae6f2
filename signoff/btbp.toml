# Comrie-BTBP sign-off configuration, 1.125 GHz grade (888.9 ps)
include = ["signoff/btbp.limits.toml", "signoff/btbp_common.toml", "signoff/btbp_modes.toml"]
design = "design.json"

[vars]
layout = "build/btbp"
