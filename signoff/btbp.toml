# Comrie-BTBP sign-off configuration
include = "signoff/btbp.limits.toml"
design = "design.json"

# layout outputs; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/btbp"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# project macro models: plain overwrite, unknown at power-up
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/btbp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btbp_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/btbp_mbist.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[power]
workload = "test=workload"

# drop order in a bank's write buffer
[[coverage.exclude]]
module = "btbp_bank"
text = ["expired[youngest] && !writing"]
reason = "a bank takes one entry a cycle and ages both alike up to 255, so the younger entry never reaches the wait limit while the older one is below it"
