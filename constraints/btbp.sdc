# Comrie-BTBP constraints shared by the modes

# Clocks in ps, for the mode that btbp_mode names
if {$btbp_mode eq "shift"} {
  set clk_period 5000.0
  set cfg_period 5000.0
} else {
  set clk_period 888.9
  set cfg_period 4000.0
}
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2}]] [get_ports clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins for the mode
# Functional and MBIST modes run with scan and the reset bypass off.
if {$btbp_mode eq "shift"} {
  set test_level 1
} else {
  set test_level 0
}
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros twice as much because they have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Fill port, north edge
set fill_inputs [get_ports {fill_valid fill_addr[*] fill_way[*] fill_data[*]}]
set_input_delay {*}$core_outside -max 490 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 400 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Lookup port, west edge
set lookup_inputs [get_ports {lkp_valid lkp_addr[*]}]
set lookup_outputs [get_ports {lkp_rsp_*}]
set_input_delay {*}$core_outside -max 310 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 310 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Fetched-line stream, west edge
set fetched_inputs [get_ports {fetched_valid fetched_addr[*]}]
set_input_delay {*}$core_outside -max 310 $fetched_inputs
set_input_delay {*}$core_outside -min 0 $fetched_inputs

# L2 request port, east edge
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*]}]
set_input_delay {*}$core_outside -max 400 [get_ports l2_req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports l2_req_ready]
set_output_delay {*}$core_outside -max 400 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# Register port on cfg_clk, south edge
set register_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# MBIST status, south edge
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max [expr {$clk_period / 2}] $mbist_outputs
set_output_delay {*}$core_outside -min 0 $mbist_outputs

# Scan data, south edge
# Shift mode has half the shift period outside. In the other modes scan_en is
# 0 and the chains are idle, but the scan-in pins of the flops are still
# timed, so the scan ports get half the core period, as the MBIST status does.
set scan_outside [expr {$clk_period / 2}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $scan_outside $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_outside $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Bound the register handshake between clk and cfg_clk
# The request level, address and write data cross into clk, and the done level
# and read data cross back. Each synchronizer has two stages, so held data is
# first used at least two receiving periods after the control that qualifies it
# was first sampled, and the bounds stay below that: 1600 ps into clk (two core
# periods less setup, uncertainty and derate) and 6000 ps into cfg_clk (two
# configuration periods less the 2000 ps that reg_rdata has outside). Hold has
# no meaning between unrelated clocks, so it is cut on the same paths.
# In shift mode the tester drives both clocks from one 5 ns clock in phase, so
# there they are related clocks and every path between them, the lockup hops
# included, is timed for setup and hold with its clock latencies.
# Their functional crossings end on the flops' D inputs, which no flop
# captures while scan_en is 1, and on clock gates' enables, which no gate
# reads while scan_en holds it open, so those alone keep the asynchronous
# treatment in shift mode, with a 4000 ps bound below the shift period and no
# hold check. Every clock gate is on clk.
if {$btbp_mode eq "shift"} {
  set core_data [concat [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"] \
                        [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]]
  set cfg_data [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == D"]
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_data
  set_false_path -hold -from [get_clocks cfg_clk] -to $core_data
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to $cfg_data
  set_false_path -hold -from [get_clocks clk] -to $cfg_data
} else {
  set_max_delay 1600 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_max_delay 6000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}

# Bound the asynchronous pins
# rst_n, cfg_rst_n and mbist_en have no clock and reach only their
# synchronizers' first stages, so each gets a bound of one receiving period
# (800 ps into clk, 2000 ps into cfg_clk) and no hold check. In shift mode the
# resets bypass the synchronizers and reach every flop, where they are static,
# so the bound there is 4000 ps, below the shift period.
if {$btbp_mode eq "shift"} {
  set core_reset_bound 4000
  set cfg_reset_bound 4000
} else {
  set core_reset_bound 800
  set cfg_reset_bound 2000
}
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $cfg_reset_bound -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]
