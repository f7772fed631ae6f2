# Comrie-BTBP: the specification's limits for the block btbp.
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

# core clock, 1.125 GHz, functional and at-speed MBIST
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8889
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

# fill line from L2, north edge
[[timing.port]]
name = "fill_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.400]

# lookup port, west edge
[[timing.port]]
name = "lkp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# fetched-line stream, west edge
[[timing.port]]
name = "fetched_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.310]

# L2 prefetch requests, east edge
[[timing.port]]
name = "l2_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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

# power on the sustained workload at TT, from the macros' typical-only views
# (estimate): each macro clocked only in the cycles of its own accesses
[[goal]]
figure = "power_mw"
max = 100

# outline at 54% utilization, fixed at RTL freeze: 32,747 um2 of cells,
# taps and macros at placement give a core of 61,219 um2 with the keep-out,
# 292.8 x 209.1 um at 1.4:1, and a die of 297.1 x 213.4 um with the 2.16 um
# core margin
[[goal]]
figure = "die_area_um2"
max = 63410
