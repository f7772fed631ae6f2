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

# Report each hop into and out of every lockup latch
set latches [get_cells -quiet scan_lockup_*]
if {![llength $latches]} {
  puts "FAIL: lockup report, no lockup latch found"
  exit 1
}
puts [format "%-16s %-6s %-44s %-44s %9s %9s" latch corner from to setup hold]
set missing 0
foreach latch $latches {
  set name [get_full_name $latch]
  foreach {side pins} [list into [get_pins $name/D] out_of [get_pins $name/Q]] {
    set slacks {}
    set ends {}
    foreach delay {max min} {
      if {$side eq "into"} {
        set paths [find_timing_paths -path_delay $delay -to $pins]
      } else {
        set paths [find_timing_paths -path_delay $delay -through $pins]
      }
      if {![llength $paths]} {
        lappend slacks -
        incr missing
        continue
      }
      set path [lindex $paths 0]
      lappend slacks [format %.1f [get_property $path slack]]
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts [format "%-16s %-6s %-44s %-44s %9s %9s" $name $corner {*}$ends {*}$slacks]
  }
}
# Report the worst hop between the domains each way
# Ports count by the clock of their delay, so a scan input that feeds a
# cfg_clk flop is a hop from clk.
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set slacks {}
  set ends {- -}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to]]
    if {![llength $paths]} {
      lappend slacks -
      incr missing
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [format %.1f [get_property $path slack]]
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts [format "%-16s %-6s %-44s %-44s %9s %9s" "$from>$to" $corner {*}$ends {*}$slacks]
}
if {$missing} {
  puts "FAIL: lockup report, $missing hops without a timed path at $corner"
  exit 1
}
puts "lockup report: [llength $latches] latches timed at $corner"
