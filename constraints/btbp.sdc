# Comrie-BTBP constraints shared by the modes

# Speed grade
# One layout serves two grades of the core clock: 1g125 (1.125 GHz, 888.9 ps)
# and 1g25 (1.25 GHz, 800 ps). The grade comes from the Tcl or environment
# variable BTBP_GRADE and is 1g125 when neither is set. This table is the one
# place that holds each grade's period and the scale of its port budgets on
# clk: the 1.25 GHz grade has every budget at 0.9 of its 1.125 GHz value, as
# the fetch unit and L2 run on the same clock. The budgets below are the
# 1.125 GHz values and are scaled here.
if {[info exists BTBP_GRADE]} {
  set btbp_grade $BTBP_GRADE
} elseif {[info exists ::env(BTBP_GRADE)]} {
  set btbp_grade $::env(BTBP_GRADE)
} else {
  set btbp_grade 1g125
}
set btbp_grades {
  1g125 {period 888.9 budget_scale 1.0}
  1g25  {period 800.0 budget_scale 0.9}
}
if {![dict exists $btbp_grades $btbp_grade]} {
  error "btbp.sdc: unknown speed grade '$btbp_grade', expected one of [dict keys $btbp_grades]"
}
# Shift mode runs both clocks at 5 ns in either grade, so it keeps the
# 1.125 GHz budgets and is the same constraint set in both grades.
set grade_period [dict get $btbp_grades $btbp_grade period]
if {$btbp_mode eq "shift"} {
  set budget_scale 1.0
} else {
  set budget_scale [dict get $btbp_grades $btbp_grade budget_scale]
}
# Port budgets outside the block on clk, in ps at 1.125 GHz, scaled to the grade
foreach {port_group ps} {fill_in 490 fill_ready 400 lookup_in 310 lookup_out 310 fetched_in 310 l2_ready 400 l2_out 400} {
  set port_budget($port_group) [format %.1f [expr {$ps * $budget_scale}]]
}

# Clocks in ps, for the mode that btbp_mode names
if {$btbp_mode eq "shift"} {
  set clk_period 5000.0
  set cfg_period 5000.0
} else {
  set clk_period $grade_period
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
set_input_delay {*}$core_outside -max $port_budget(fill_in) $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max $port_budget(fill_ready) [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Lookup port, west edge
set lookup_inputs [get_ports {lkp_valid lkp_addr[*]}]
set lookup_outputs [get_ports {lkp_rsp_*}]
set_input_delay {*}$core_outside -max $port_budget(lookup_in) $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max $port_budget(lookup_out) $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Fetched-line stream, west edge
set fetched_inputs [get_ports {fetched_valid fetched_addr[*]}]
set_input_delay {*}$core_outside -max $port_budget(fetched_in) $fetched_inputs
set_input_delay {*}$core_outside -min 0 $fetched_inputs

# L2 request port, east edge
set l2_outputs [get_ports {l2_req_valid l2_req_addr[*]}]
set_input_delay {*}$core_outside -max $port_budget(l2_ready) [get_ports l2_req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports l2_req_ready]
set_output_delay {*}$core_outside -max $port_budget(l2_out) $l2_outputs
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
# was first sampled, and the bounds stay below that. Into clk the bound follows
# the grade's core period T: the path with its 5% late derate, the receiving
# flop's setup (at most 30 ps at SS), the setup uncertainty (27 ps) and a
# spread of up to 40 ps between the synchronizer's clock and the data
# registers' clocks must fit in two periods, so
#   core_crossing_bound = (2 T - 97 ps) / 1.05, rounded down to 10 ps,
# which is 1600 ps at 888.9 ps and 1430 ps at 800 ps. Into cfg_clk it is
# 6000 ps (two configuration periods less the 2000 ps that reg_rdata has
# outside). Hold has no meaning between unrelated clocks, so it is cut on the
# same paths.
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
  set core_crossing_bound [expr {10 * int((2 * $grade_period - 97.0) / 1.05 / 10)}]
  set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_max_delay 6000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}

# Bound the asynchronous pins
# rst_n, cfg_rst_n and mbist_en have no clock and reach only their
# synchronizers' first stages, so each gets a bound of at most one receiving
# period (800 ps into clk in both grades, 2000 ps into cfg_clk) and no hold
# check. In shift mode the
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
