name,figure,value
btbp,bench_lines_per_kcycle,999
btbp,bench_mbist_cycles,5380
btbp,cell_area_um2,7540.21
btbp,core_area_um2,60286.8
btbp,die_area_um2,62456.3
btbp,excepted_endpoints,5222
btbp,exceptions,16
btbp,hold_slack_ns,0.004432
btbp,max_delays_ns,14.4
btbp,period_ns,0.8889
btbp,power_mw,139.706
btbp,setup_slack_ns,0.033091
btbp,synth_cells,38663
btbp,timed_endpoints,69716
btbp,wire_length_um,598386
