# Final timing of one mode at one corner

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set tag [dict get $corner_tags $corner]
set name final
if {[info exists ::env(TIMING_STAGE)]} {
  set name $::env(TIMING_STAGE)
}

# Read the block and its extracted wires at this corner alone
# With several corners in one session, a clock behind a gate or divider can
# take another corner's latency, so each corner gets its own session.
read_platform $corner
read_def $build_dir/$name.def
read_spef $build_dir/$name.spef

# Constrain the mode on the extracted clock arrivals
# The wires are read before the constraints, because the port budgets count
# from the mean clock arrival of the routed tree.
read_sdc constraints/btbp_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Write the slack of the worst endpoints and the worst paths
set prefix $build_dir/reports/timing/${name}_${mode}_$tag
file mkdir [file dirname $prefix]
set table [open $prefix.tsv w]
puts $table "# side\tslack_ps\tendpoint\tstartpoint"
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $timing_endpoints -endpoint_path_count 1] {
    puts $table [join [list $side [format %.4f [get_property $path slack]] \
                         [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $table
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
puts "timing: $name $mode at $tag, worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
