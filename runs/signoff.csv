name,figure,value
btbp,bench_lines_per_kcycle,999
btbp,bench_mbist_cycles,5380
btbp,cell_area_um2,7117.87
btbp,core_area_um2,60286.8
btbp,die_area_um2,62456.3
btbp,excepted_endpoints,5284
btbp,exceptions,16
btbp,hold_slack_ns,0.004978
btbp,max_delays_ns,14.4
btbp,period_ns,0.8889
btbp,power_mw,86.5834
btbp,setup_slack_ns,0.054902
btbp,synth_cells,32684
btbp,timed_endpoints,70457
btbp,wire_length_um,580281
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
btbp-eco2,bench_lines_per_kcycle,999
btbp-eco2,bench_mbist_cycles,5380
btbp-eco2,cell_area_um2,7117.87
btbp-eco2,core_area_um2,60286.8
btbp-eco2,die_area_um2,62456.3
btbp-eco2,excepted_endpoints,5292
btbp-eco2,exceptions,16
btbp-eco2,hold_slack_ns,0.004978
btbp-eco2,max_delays_ns,14.4
btbp-eco2,period_ns,0.8889
btbp-eco2,power_mw,86.5927
btbp-eco2,setup_slack_ns,0.053645
btbp-eco2,synth_cells,33041
btbp-eco2,timed_endpoints,70463
btbp-eco2,wire_length_um,582395
btbp_1g25,bench_lines_per_kcycle,999
btbp_1g25,bench_mbist_cycles,5380
btbp_1g25,cell_area_um2,7117.87
btbp_1g25,core_area_um2,60286.8
btbp_1g25,die_area_um2,62456.3
btbp_1g25,excepted_endpoints,5284
btbp_1g25,exceptions,16
btbp_1g25,hold_slack_ns,0.004978
btbp_1g25,max_delays_ns,14.23
btbp_1g25,period_ns,0.8
btbp_1g25,power_mw,89.7625
btbp_1g25,setup_slack_ns,0.015002
btbp_1g25,synth_cells,32684
btbp_1g25,timed_endpoints,70457
btbp_1g25,wire_length_um,580281
btbp_1g25-eco2,bench_lines_per_kcycle,999
btbp_1g25-eco2,bench_mbist_cycles,5380
btbp_1g25-eco2,cell_area_um2,7117.87
btbp_1g25-eco2,core_area_um2,60286.8
btbp_1g25-eco2,die_area_um2,62456.3
btbp_1g25-eco2,excepted_endpoints,5292
btbp_1g25-eco2,exceptions,16
btbp_1g25-eco2,hold_slack_ns,0.004978
btbp_1g25-eco2,max_delays_ns,14.23
btbp_1g25-eco2,period_ns,0.8
btbp_1g25-eco2,power_mw,89.7727
btbp_1g25-eco2,setup_slack_ns,0.013745
btbp_1g25-eco2,synth_cells,33041
btbp_1g25-eco2,timed_endpoints,70463
btbp_1g25-eco2,wire_length_um,582395
