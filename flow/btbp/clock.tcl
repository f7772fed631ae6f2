# Clock tree

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
load_stage place
set_dont_use $dont_use_cells

# Build the trees of clk and cfg_clk
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup, then hold, and legalize
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
