# Comrie-BTBP: the specification's limits for the 1.25 GHz speed grade of
# the block btbp, at the same corners, outline, pins and function as the
# 1.125 GHz grade. The core clock's period falls by a tenth, and each port
# budget on it falls by the same tenth, as the neighbouring units run on the
# same clock. The uncertainties, the configuration clock, the register port
# and scan shift stay as they are.
kind = "block"
kit = "asap7"

# planned size, the specification's estimate of about 50,000 cells
# (synthesis may reach 1.5 times it)
cells = 50000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates for the static drop
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.5

# core clock, 1.25 GHz, functional and at-speed MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# configuration clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 200 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# fill line from L2, north edge (0.9 of 490 and 400 ps)
[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.360]

# lookup port, west edge (0.9 of 310 ps)
[[timing.port]]
name = "lkp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.279]
output_ns = [0.0, 0.279]

# fetched-line stream, west edge (0.9 of 310 ps)
[[timing.port]]
name = "fetched_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.279]

# L2 prefetch requests, east edge (0.9 of 400 ps)
[[timing.port]]
name = "l2_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# register port on cfg_clk, south edge
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained workload with a lookup every cycle, 16 predecode slots
[[goal]]
figure = "bench_lines_per_kcycle"
min = 900

# MBIST march over all 20 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# power on the sustained workload at TT and 1.25 GHz, from the macros'
# typical-only views (estimate): each macro clocked only in the cycles of
# its own accesses
[[goal]]
figure = "power_mw"
max = 100

# the 1.125 GHz grade's outline, fixed at its RTL freeze
[[goal]]
figure = "die_area_um2"
max = 63410
