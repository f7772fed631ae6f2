# Lockup hop slack in shift mode

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set corner $::env(LOCKUP_CORNER)
set ::clock_tree_built 1

# Load the layout at one corner with the shift constraints
read_platform $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
read_sdc constraints/btbp_shift.sdc
set_propagated_clock [all_clocks]

# Print the worst setup and the worst hold path of a set of paths
proc report_hop {label corner path_filter} {
  global missing
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $delay {*}$path_filter]
    if {![llength $paths]} {
      puts [format "%-16s %-6s %-6s %-44s %-44s %9s" $label $corner $check - - -]
      incr missing
      continue
    }
    set path [lindex $paths 0]
    puts [format "%-16s %-6s %-6s %-44s %-44s %9.1f" $label $corner $check \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
  }
}

# Report each hop into and out of every lockup latch
set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} {
  puts "FAIL: lockup report, no lockup latch found"
  exit 1
}
puts [format "%-16s %-6s %-6s %-44s %-44s %9s" hop corner check from to slack]
set missing 0
foreach latch $latches {
  set name [get_full_name $latch]
  report_hop $name $corner [list -to [get_pins $name/D]]
  report_hop $name $corner [list -through [get_pins $name/Q]]
}

# Report the worst hop between the domains each way
# Ports count by the clock of their delay, so a scan input that feeds a
# cfg_clk flop is a hop from clk.
foreach {from to} {clk cfg_clk cfg_clk clk} {
  report_hop "$from>$to" $corner [list -from [get_clocks $from] -to [get_clocks $to]]
}
if {$missing} {
  puts "FAIL: lockup report, $missing hops without a timed path at $corner"
  exit 1
}
puts "lockup report: [llength $latches] latches timed at $corner"
