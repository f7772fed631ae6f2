# Clock tree

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
load_stage place {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the macros off the clock before the tree is built
# The tree builder would balance them against the flops. They are hung on the
# built tree instead, ahead of their bank input registers, which meets the
# macros' 50 ps hold without delay cells and lends the read cycle that time.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# Build the trees of clk and cfg_clk
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the rising arrival of a pin at the fast corner
proc fast_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Find the clock net that most of a macro's input registers share
proc register_clock_net {macro} {
  set name [$macro getName]
  set starts [get_fanin -to [get_pins [list $name/ce_in $name/we_in $name/addr_in[0]]] -startpoints_only -only_cells]
  set counts [dict create]
  foreach cell $starts {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  return $best
}

# Collect the ungated nets of the clk tree
# A macro may move only within these, so that its clock stays the one of the
# RTL, ungated and not inverted.
set ungated [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# List the ungated nets above a leaf net, nearest first, with their arrival
proc tap_chain {leaf ungated} {
  set chain {}
  set net [[ord::get_db_block] findNet $leaf]
  while {$net ne "NULL"} {
    set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {[llength $pins] && [dict exists $ungated [$net getName]]} {
      lappend chain [list $net [fast_arrival $pins]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $chain
}

# Give each macro a clock buffer at its clock pin
# A macro clock pin loads 25 fF at the far end of the macro from its
# registers, so each macro gets a buffer of its own, fed from the ungated
# ancestor of its registers' leaf net that arrives the lead plus the buffer
# earlier at the fast corner.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [$db findMaster $macro_clock_buffer]
set hookups {}
foreach inst $macros {
  set leaf [register_clock_net $inst]
  if {$leaf eq ""} {
    error "clock: no clocked input register found for [$inst getName]"
  }
  set leaf_arrival [fast_arrival [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
  set chain [tap_chain $leaf $ungated]
  if {![llength $chain]} {
    error "clock: no ungated clock net found above $leaf for [$inst getName]"
  }
  set index [expr {[llength $chain] - 1}]
  for {set step 0} {$step < [llength $chain]} {incr step} {
    if {[lindex $chain $step 1] <= $leaf_arrival - $macro_clock_lead - $macro_buffer_delay} {
      set index $step
      break
    }
  }
  set number [llength $hookups]
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$number"]
  set net [odb::dbNet_create $block "macro_clock_$number"]
  lassign [[$inst findITerm clk] getAvgXY] found px py
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  [$buffer findITerm A] connect [lindex $chain $index 0]
  lappend hookups [list $inst $buffer $leaf $leaf_arrival $chain $index]
}
detailed_placement
estimate_parasitics -placement

# Move each tap one level at a time until the macro leads by about the lead
# A level of the tree is 20 to 40 ps, so the lead is taken as met within
# 15 ps below and 30 ps above it.
for {set round 0} {$round < 6} {incr round} {
  set moved 0
  set next {}
  foreach hookup $hookups {
    lassign $hookup inst buffer leaf leaf_arrival chain index
    set lead [expr {$leaf_arrival - [fast_arrival [get_pins [$inst getName]/clk]]}]
    set step 0
    if {$lead < $macro_clock_lead - 15 && $index + 1 < [llength $chain]} {
      set step 1
    } elseif {$lead > $macro_clock_lead + 30 && $index > 0} {
      set step -1
    }
    if {$step} {
      incr index $step
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $chain $index 0]
      incr moved
    }
    lappend next [list $inst $buffer $leaf $leaf_arrival $chain $index]
  }
  set hookups $next
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Report the macro lead
set report [open $build_dir/reports/macro_clock.txt w]
puts $report [format "%-50s %8s %8s %6s  %s" macro registers macro lead "tap (ps at the fast corner)"]
foreach hookup $hookups {
  lassign $hookup inst buffer leaf leaf_arrival chain index
  set macro_arrival [fast_arrival [get_pins [$inst getName]/clk]]
  puts $report [format "%-50s %8.1f %8.1f %6.1f  %s" [$inst getName] $leaf_arrival $macro_arrival \
                  [expr {$leaf_arrival - $macro_arrival}] [[lindex $chain $index 0] getName]]
}
close $report

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again by clock leaf
# The chains stitched by location at placement hang neighbours on different
# leaves, so most of their hops would need hold buffers.
source flow/btbp/scan_restitch.tcl
estimate_parasitics -placement

# Repair slew and load of the new scan nets, then setup, then hold, and legalize
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
