# Routing

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage cts {slow fast}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Route globally and repair slew and setup on the global routes
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Route again on the legal placement, then in detail
global_route -congestion_report_file $build_dir/reports/congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/route_drc.rpt

estimate_parasitics -global_routing
report_stage route
save_stage route
