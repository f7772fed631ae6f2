# Comrie-BTBP sign-off configuration of ECO 2, 1.125 GHz grade (888.9 ps)
include = ["signoff/btbp.limits.toml", "signoff/btbp_common.toml", "signoff/btbp_modes.toml"]
name = "btbp-eco2"
design = "build/btbp_eco2/src/design.json"

# ECO layout and its base
# The ECO's synth is the netlist of the patched RTL. -D base=FOLDER judges
# the ECO against a saved copy of the base.
[vars]
layout = "build/btbp_eco2"
base = "build/btbp"

# metal-only change on the base's routed database
[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "LOOKUP_OFF is made by rewiring spare cells that the base already holds, placed and on the clk tree, so only wires and vias change"

# no cell added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 93 nets whose pins the edit list changes, and up to two unchanged nets
# beside each of the router's markers against held wires (17 on the base)
[[goal]]
figure = "nets_rerouted"
max = 130
