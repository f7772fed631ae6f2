name,figure,value
btbp,bench_lines_per_kcycle,999
btbp,bench_mbist_cycles,5380
btbp,cell_area_um2,7761.65
btbp,core_area_um2,60286.8
btbp,die_area_um2,62456.3
btbp,excepted_endpoints,5214
btbp,exceptions,16
btbp,hold_slack_ns,0.005785
btbp,max_delays_ns,14.4
btbp,period_ns,0.8889
btbp,power_mw,139.551
btbp,setup_slack_ns,0.022829
btbp,synth_cells,38663
btbp,timed_endpoints,69713
btbp,wire_length_um,589793
