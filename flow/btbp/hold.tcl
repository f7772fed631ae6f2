# Hold repair on the routed block

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage vt {slow fast}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract the routed wires and time them at both corners
# The constraints are read again on the extracted clock arrivals, so that
# the input delays count from the same mean arrival as at sign-off.
proc time_extracted {name} {
  global sdc_file
  extract_layout $name {slow fast}
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  puts "hold: $name, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}

# Repair hold and route the new cells
# Only the new cells are legalized: the routed cells stay where they are.
# The kit's hold buffers give 12 to 44 ps each at FF, so fewer cells meet a
# path's hold than with plain buffers.
proc repair_hold {name} {
  global block hold_cells build_dir
  global_route -start_incremental
  set routed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend routed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold
  set_dont_use [get_lib_cells $hold_cells]
  detailed_placement
  foreach inst $routed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/$name.drc.rpt
}

# Read the lower of a pin's earliest rise and fall arrivals
proc earliest_arrival {pin} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property [get_pins $pin] arrival_min_$edge]
    if {[string is double -strict $time] && abs($time) < 1e20} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# List the chains of hold cells, each from its loads back, with the worst
# hold slack of those loads at SS and FF
proc hold_chains {} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set loads {}
    set last 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match hold* [[$iterm getInst] getName]]} {
        set last 0
      }
      lappend loads $iterm
    }
    if {!$last} {
      continue
    }
    set chain [list $inst]
    set cell $inst
    while {1} {
      set net [[$cell findITerm A] getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match hold* [$driver getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $driver
      set cell $driver
    }
    set slack 1e6
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach corner {slow fast} {
        set paths [find_timing_paths -to $pin -path_delay min -scene $corner]
        if {[llength $paths]} {
          set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
        }
      }
    }
    lappend chains [list $chain $slack]
  }
  return $chains
}

# Read a hold cell's delay at the earlier of its edges
proc cell_delay {cell} {
  set input [earliest_arrival "[$cell getName]/A"]
  set output [earliest_arrival "[$cell getName]/Y"]
  if {$input eq "" || $output eq ""} {
    return ""
  }
  return [expr {$output - $input}]
}

# Find the hold cells that the extracted wires do not need
# Repair times its new cells on estimated wires, which come out slower than
# the extracted ones, so many paths end with more hold slack than needed.
# A cell goes when the worst hold slack of its chain's loads stays above the
# margin without its delay.
proc spare_hold_cells {} {
  global hold_trim_margin
  set spare {}
  foreach entry [hold_chains] {
    lassign $entry chain slack
    foreach cell $chain {
      set delay [cell_delay $cell]
      if {$delay ne "" && $delay <= $slack - $hold_trim_margin} {
        lappend spare [$cell getName]
        set slack [expr {$slack - $delay}]
      }
    }
  }
  return $spare
}

# Find chains that one larger hold cell can stand in for
# Repair adds a cell at a time, so a path can end with two or three small
# cells where one large cell gives the delay. Each size's delay is measured
# where it would stand: the chain's last cell, which drives the loads, is
# given each size in turn and timed, and then its own size again. A chain
# keeps that cell, at the smallest size whose delay covers what the loads
# need less the margin, and the rest go. (A mean over the cells in the block
# depends on the sizes that repair happened to use: on the base with spare
# cells it read HB4 from seven cells, 2.7 ps below its mean on release 2.0.)
proc merged_hold_chains {} {
  global hold_merge_margin hold_cells
  set masters {}
  foreach cell [get_lib_cells $hold_cells] {
    lappend masters [[ord::get_db] findMaster [get_name $cell]]
  }
  set merges {}
  foreach entry [hold_chains] {
    lassign $entry chain slack
    if {[llength $chain] < 2} {
      continue
    }
    set total 0.0
    foreach cell $chain {
      set delay [cell_delay $cell]
      if {$delay eq ""} {
        set total ""
        break
      }
      set total [expr {$total + $delay}]
    }
    if {$total eq ""} {
      continue
    }
    set needed [expr {$total - ($slack - $hold_merge_margin)}]
    set last [lindex $chain 0]
    set own [$last getMaster]
    set delays {}
    foreach master $masters {
      $last swapMaster $master
      set delay [cell_delay $last]
      if {$delay ne ""} {
        lappend delays [list [$master getName] $delay]
      }
    }
    $last swapMaster $own
    foreach size [lsort -real -index 1 $delays] {
      lassign $size master delay
      if {$delay >= $needed} {
        lappend merges [list $last $master [lrange $chain 1 end]]
        break
      }
    }
  }
  return $merges
}

# Find the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# List the nets that feed a pin short of hold at SS or FF
proc short_hold_nets {margin} {
  set nets [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  return $nets
}

# Repair hold on the extracted wires
# Repair times on estimated wires, which read some paths that meet on the
# extracted wires as misses. So for the first repair every signal net is
# held but those that feed a pin short of the need margin on the extracted
# wires, and the hold cells stand at the pins that need them.
time_extracted hold_start
set needed [short_hold_nets $hold_need_margin]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $needed $net]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "hold: [dict size $needed] nets feed a pin below $hold_need_margin ps of hold slack, [llength $held] nets held"
repair_hold hold_repair
foreach net $held {
  $net setDoNotTouch 0
}

# Take off the hold cells that are not needed
time_extracted hold_repair
set spare [spare_hold_cells]
puts "hold: [llength $spare] hold cells left more than $hold_trim_margin ps of hold slack, taken off"
if {[llength $spare]} {
  global_route -start_incremental
  remove_buffers {*}$spare
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/hold_trim.drc.rpt
}

# Stand one larger cell in for chains of small ones
time_extracted hold_trim
set merges [merged_hold_chains]
set spare {}
foreach merge $merges {
  lassign $merge first master rest
  $first swapMaster [[ord::get_db] findMaster $master]
  lappend spare {*}[lmap cell $rest { $cell getName }]
}
puts "hold: [llength $merges] chains left with one cell, [llength $spare] cells taken off"
if {[llength $spare]} {
  global_route -start_incremental
  remove_buffers {*}$spare
  set resized [lmap merge $merges { lindex $merge 0 }]
  set routed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      lappend routed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $routed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/hold_merge.drc.rpt
}

# Repair again where taking cells off left a miss
time_extracted hold_merge
if {[sta::worst_slack_cmd min] < 0} {
  repair_hold hold_final
}

set count 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { incr count } }
puts "hold: $count hold cells in the finished stage"
report_stage hold
save_stage hold
