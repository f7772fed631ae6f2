# Fill and final extraction

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage hold

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement

report_design_area > $build_dir/reports/final.area.rpt
save_stage final

# Extract the finished wires for the final timing and the views
extract_layout final
