# Fill and final checks

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
load_stage route
set_propagated_clock [all_clocks]

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement

report_stage final
save_stage final
