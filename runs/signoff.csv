name,figure,value
btbp,bench_lines_per_kcycle,999
btbp,bench_mbist_cycles,5380
btbp,cell_area_um2,7285.26
btbp,core_area_um2,60286.8
btbp,die_area_um2,62456.3
btbp,excepted_endpoints,4950
btbp,exceptions,16
btbp,hold_slack_ns,0.000589
btbp,max_delays_ns,14.4
btbp,period_ns,0.8889
btbp,power_mw,85.5744
btbp,setup_slack_ns,0.048585
btbp,synth_cells,35251
btbp,timed_endpoints,69317
btbp,wire_length_um,601628
btbp-eco1,bench_lines_per_kcycle,999
btbp-eco1,bench_mbist_cycles,5380
btbp-eco1,cell_area_um2,7550.3
btbp-eco1,core_area_um2,60286.8
btbp-eco1,die_area_um2,62456.3
btbp-eco1,excepted_endpoints,5262
btbp-eco1,exceptions,16
btbp-eco1,hold_slack_ns,0.004432
btbp-eco1,max_delays_ns,14.4
btbp-eco1,period_ns,0.8889
btbp-eco1,power_mw,139.724
btbp-eco1,setup_slack_ns,0.024191
btbp-eco1,synth_cells,38583
btbp-eco1,timed_endpoints,69764
btbp-eco1,wire_length_um,600793
