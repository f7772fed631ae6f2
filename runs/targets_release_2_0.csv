# Release 2.0's figures in the README's targets table, as the README gave
# them at commit 8b0183e (run 36 of the run table); read by
# scripts/targets_table.py for the release 2.0 column.
target,grade,value
"Core clock at SS, setup slack",1g25,"+28.1 ps"
"Core clock at SS, setup slack",1g125,"+68.0 ps"
"Hold slack at FF, every mode",1g25,"+2.1 ps"
"Hold slack at FF, every mode",1g125,"+2.1 ps"
"Scan shift at 200 MHz, setup slack",1g25,"+734.9 ps"
"Scan shift at 200 MHz, setup slack",1g125,"+734.9 ps"
"Setup and hold uncertainty",1g25,"as specified"
"Setup and hold uncertainty",1g125,"as specified"
"Throughput, lookup every cycle",1g25,"999 lines/kcycle"
"Throughput, lookup every cycle",1g125,"999 lines/kcycle"
"MBIST march, all 20 macros",1g25,"5,380 cycles"
"MBIST march, all 20 macros",1g125,"5,380 cycles"
"Power on the workload at TT",1g25,"88.7 mW (est.)"
"Power on the workload at TT",1g125,"85.6 mW (est.)"
"SLVT share of cells",1g25,"7.8%"
"SLVT share of cells",1g125,"7.8%"
"Utilization at placement",1g25,"53.85%"
"Utilization at placement",1g125,"53.85%"
"Die area",1g25,"62,456 um2"
"Die area",1g125,"62,456 um2"
"Static IR drop",1g25,"0.94% (est.)"
"Static IR drop",1g125,"0.85% (est.)"
"Scan chains",1g25,"632 or 633 flops"
"Scan chains",1g125,"632 or 633 flops"
"Scan shift through every chain",1g25,"passes"
"Scan shift through every chain",1g125,"passes"
"Cells, planned size",1g25,"32,684 (synth.)"
"Cells, planned size",1g125,"32,684 (synth.)"
"Macro clock lead at FF",1g25,"83.2 to 96.0 ps"
"Macro clock lead at FF",1g125,"83.2 to 96.0 ps"
"Macro clock edges only at access",1g25,"passes"
"Macro clock edges only at access",1g125,"passes"
"Hold cells in the finished layout",1g25,"809"
"Hold cells in the finished layout",1g125,"809"
"Timing model against flat timing",1g25,"1.11 SS, 0.70 FF"
"Timing model against flat timing",1g125,"1.11 SS, 0.70 FF"
"Flow timing against the sign-off",1g25,"0.00 ps"
"Flow timing against the sign-off",1g125,"0.00 ps (by hand)"
"Coverage, lines and branches",1g25,"99.8%, 99.7%"
"Coverage, lines and branches",1g125,"99.8%, 99.7%"
"Mutants caught, all and control",1g25,"28/30, 17/20"
"Mutants caught, all and control",1g125,"28/30, 17/20"
"DRC and LVS",1g25,"clean"
"DRC and LVS",1g125,"clean"
"Cells added, removed, moved; nets rerouted",1g25,"--"
"Cells added, removed, moved; nets rerouted",1g125,"--"
