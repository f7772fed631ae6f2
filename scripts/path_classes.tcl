# Failing paths by endpoint

source flow/btbp/setup.tcl
source flow/lib/stage.tcl

# Read the inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set layout [setting PATH_CLASSES_DEF $build_dir/final.def]
set parasitics [setting PATH_CLASSES_SPEF $build_dir/final.spef]
set mode [setting PATH_CLASSES_MODE func]
set corner [setting PATH_CLASSES_CORNER slow]
set slack_limit [setting PATH_CLASSES_SLACK 0.0]
set out [setting PATH_CLASSES_OUT $build_dir/reports/path_classes_${mode}_$corner]
set side [expr {$corner eq "slow" ? "max" : "min"}]

# Load the layout with its extracted wires
# The wires are read before the constraints, as the sign-off reads them,
# because the port budgets count from the mean clock arrival of the routed
# tree.
puts "path classes: $layout, $parasitics, mode $mode, corner $corner, grade [setting BTBP_GRADE 1g125]"
read_platform $corner
read_def $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/btbp_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# List every endpoint below the limit with its worst path
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_limit]
set table [open $out.tsv w]
puts $table "slack_ps\tstartpoint\tendpoint\tlaunch\tcapture"
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  puts $table [format "%.1f\t%s\t%s\t%s\t%s" [get_property $end slack] \
    [get_full_name $start_pin] [get_full_name $end_pin] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
}
close $table
puts "path classes: [llength $ends] endpoints at or below $slack_limit ps in $out.tsv"

# Report chosen paths in full, with the clock paths
set wanted [setting PATH_CLASSES_DETAIL ""]
if {$wanted ne "" && [file exists $wanted]} {
  set detail [open $out.paths w]
  set list [open $wanted r]
  while {[gets $list line] >= 0} {
    lassign [split $line \t] label start_name end_name
    if {$label eq ""} {
      continue
    }
    # Start at a register's output pin, or at an input port
    set start [get_pins -quiet $start_name]
    if {$start eq ""} {
      set start [get_ports $start_name]
    }
    set finish [get_pins -quiet $end_name]
    if {$finish eq ""} {
      set finish [get_ports $end_name]
    }
    puts $detail "CLASS $label"
    sta::with_output_to_variable text [list report_checks -path_delay $side -through $start -to $finish \
      -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1]
    puts $detail $text
  }
  close $list
  close $detail
  puts "path classes: detailed paths in $out.paths"
}
