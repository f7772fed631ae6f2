# Routing

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
load_stage cts
set_propagated_clock [all_clocks]

# Route globally, repair on the global routes, then route in detail
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold
detailed_placement
global_route
detailed_route -output_drc $build_dir/reports/route_drc.rpt

report_stage route
save_stage route
