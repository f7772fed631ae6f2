# Comrie-BTBP sign-off, shared part

# layout outputs
# Each configuration sets layout to its own build folder, and -D
# layout=FOLDER judges a saved copy.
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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# drop order in a bank's write buffer
[[coverage.exclude]]
module = "btbp_bank"
text = ["expired[youngest] && !writing"]
reason = "a bank takes one entry a cycle and ages both alike up to 255, so the younger entry never reaches the wait limit while the older one is below it"

# scan data and MBIST status in shift mode: half the shift period outside;
# each grade's configuration gives them half its core period in the other modes
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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
