# Timing models of btbp

source scripts/views_corner.tcl
set corner [views_setting VIEWS_CORNER {ss tt ff}]

# Load one corner with the routed layout
# Each corner has a session of its own, because with several corners loaded
# the model takes the slow clock-to-output for every corner. The layout is
# read from the database rather than the netlist, so that the model keeps
# the supply pins.
puts "views timing: $corner model"
read_platform [dict get $corner_of $corner]
read_db [need_file $build_dir/final.odb]
read_spef [need_file $build_dir/final.spef]

# Read the func constraints without the driving cells
# No arc of the model may count a driver that the top's own netlist already
# has, on the clock pin least of all, because that hides hold misses there.
set ::btbp_corner $corner
read_sdc [need_file $work_dir/btbp_func_model.sdc]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name btbp_$corner -cell_name btbp $views_dir/btbp_$corner.lib
puts "views timing: wrote $views_dir/btbp_$corner.lib"
