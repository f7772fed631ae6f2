# Comrie-BTBP sign-off configuration, 1.25 GHz grade (800 ps)
include = ["signoff/btbp_1g25.limits.toml", "signoff/btbp_common.toml", "signoff/btbp_1g25_modes.toml"]
design = "design.json"

[vars]
layout = "build/btbp"
