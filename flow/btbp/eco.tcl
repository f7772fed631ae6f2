# Fill and final timing

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage hold {slow fast}
set_propagated_clock [all_clocks]

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_stage final
save_stage final
