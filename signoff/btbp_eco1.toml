# Comrie-BTBP sign-off configuration of ECO 1 (L2 request spacing)
# The design is the patched copy that make writes, and the layout is the
# ECO's. Every other entry equals the release's configuration.
include = "signoff/btbp.limits.toml"
name = "btbp-eco1"
design = "build/btbp_eco1/src/design.json"

# layout outputs; -D layout=FOLDER judges a saved copy
[vars]
layout = "build/btbp_eco1"
release = "build/btbp"

# synth is the patched RTL's netlist, which equivalence compares
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the routed release, which the ECO keeps but for its own cells
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_46177_", "_58162_", "_58164_", "_58165_", "_58177_", "_58178_", "_58188_", "_58189_", "_58190_", "_58192_", "_58193_", "_58194_", "_58199_", "_58200_", "_58201_", "_58202_", "rebuffer5261", "u_footprint.u_l2_queue.since_valid*", "u_registers.u_registers.l2_gap*"]
reason = "the gates are the old load and read-data logic of the L2 queue and register block, which the new logic replaces and which drive nothing after the ECO; the flops are the eight new registers of L2_GAP and its cycle count, clocked from leaves of the release's clk tree"

# the ECO's bounds, from the patched cones' synthesized size: 63 gates
# that depend on new registers and 8 new flops
[[goal]]
figure = "cells_moved"
max = 0

# the new logic, 71 cells, and as many again for isolation and repair buffers
[[goal]]
figure = "cells_added"
max = 142

# at most one old gate for each new gate that takes over its function
[[goal]]
figure = "cells_removed"
max = 63

# three nets for each cell added or removed
[[goal]]
figure = "nets_rerouted"
max = 615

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

# scan data: half the shift period outside in shift mode, half the core period elsewhere
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

# MBIST status: registered on clk, half the period outside
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.4445]

[[timing.port]]
name = "mbist_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "fetched_*"
modes = ["shift"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port: the driving cell and load of the specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# lockup latches where a scan chain passes between clk and cfg_clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the two clock domains on the scan chains; transparent only in shift"

# the register port ignores bits that no register holds
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned and no register is wider than 8 bits, so these bits are ignored by the interface definition"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_sync_reset.first"]
modes = ["func", "mbist"]
reason = "core reset pin, synchronized on both edges before it reaches any logic"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_cfg.u_sync_reset.first"]
modes = ["func", "mbist"]
reason = "configuration reset pin, synchronized on both edges before it reaches any logic"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist.u_sync_mbist_en.first"]
reason = "static test enable from outside, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_reg_port.request", "u_registers.u_registers.done"]
reason = "request and done levels of the four-phase register handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_reg_port.access_wdata", "u_registers.u_reg_port.access_address", "u_registers.u_reg_port.access_write"]
reason = "address, write flag and write data are held from before the request level rises until done is seen, and the core uses them only when the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_registers.read_data"]
reason = "read data is loaded before done rises and held until the synchronized request falls; the front end takes it only when the synchronized done is high"
