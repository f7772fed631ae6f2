# Floorplan check of btbp

# Load the placed design unless one is open
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow btbp setup.tcl]
  set design $build_dir/place.odb
  if {[info exists ::env(FLOORPLAN_CHECK_INPUT)]} {
    set design $::env(FLOORPLAN_CHECK_INPUT)
  }
  puts "check: reading $design"
  if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $design
  } else {
    read_db $design
  }
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

# Choose the items: utilization, layout (every other item) or all
set items all
if {[info exists ::env(FLOORPLAN_CHECK_ITEMS)]} {
  set items $::env(FLOORPLAN_CHECK_ITEMS)
}
if {$items ni {all utilization layout}} {
  error "check: FLOORPLAN_CHECK_ITEMS must be all, utilization or layout, not $items"
}

# Print one verdict line and count failures
proc verdict {name status text} {
  puts [format "check: %-12s %-4s %s" $name $status $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

# Convert database units to microns
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

# Tell whether a box overlaps a rectangle
proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < $right && [$box xMax] > $left \
    && [$box yMin] < $top && [$box yMax] > $bottom}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [expr {round(24.0 * $dbu)}]
set keepout_west [expr {[$core xMax] - $keepout}]
set keepout_north [expr {[$core yMin] + $keepout}]
set keepout_box [list $keepout_west [$core yMin] [$core xMax] $keepout_north]

# Measure utilization
# The target holds for the placed design. A finished layout, which an ECO
# starts from, also holds the clock tree and the hold cells, so with
# FLOORPLAN_CHECK_FINISHED set those are left out of the figure.
set finished [info exists ::env(FLOORPLAN_CHECK_FINISHED)]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$finished && [regexp {^(clkbuf_|hold)} [$inst getName]]} {
    incr left_out
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] - double($keepout) * $keepout}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set figures [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$tap_area / $dbu / $dbu}] \
  [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
if {$finished} {
  append figures ", $left_out clock tree and hold cells left out"
}
set target 54.0
if {$items ne "layout"} {
  if {abs($utilization - $target) <= 1.0} {
    verdict utilization PASS $figures
  } elseif {[info exists outline_frozen] && $outline_frozen} {
    verdict utilization FAIL "$figures, target $target% within 1 point"
  } else {
    verdict utilization WARN "$figures, target $target% (outline not frozen)"
  }
}

# Give the verdict
proc finish {} {
  if {$::failures == 0} {
    puts "CHECK PASS"
    exit 0
  }
  puts "check: $::failures failed"
  puts "CHECK FAIL"
  exit 1
}
if {$items eq "utilization"} {
  finish
}

# Check that the keep-out is blocked
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_west && [$box yMin] <= [$core yMin] \
      && [$box xMax] >= [$core xMax] && [$box yMax] >= $keepout_north} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_west && [$box yMin] <= [$core yMin] \
      && [$box xMax] >= [$core xMax] && [$box yMax] >= $keepout_north} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  if {[lsearch -exact $obstructed $layer] < 0} {
    lappend missing $layer
  }
}
if {$blocked && $missing eq {}} {
  verdict keep-out PASS "placement blockage and obstructions on M1 to V4 over [um $keepout] um square"
} else {
  verdict keep-out FAIL "placement blockage [expr {$blocked ? {present} : {missing}}], obstructions missing on {$missing}"
}

# Check that the keep-out holds no cell
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend intruders [$inst getName]
  }
}
if {$intruders eq {}} {
  verdict keep-out PASS "no instance in the keep-out"
} else {
  verdict keep-out FAIL "[llength $intruders] instances in the keep-out, first [lindex $intruders 0]"
}

# Return the routing level of a shape's lowest layer, a via's by its bottom layer
proc shape_level {layer via} {
  if {$via ne "NULL"} {
    set layer [$via getBottomLayer]
  }
  return [$layer getRoutingLevel]
}

# Check that the keep-out holds no wire below M5 and no signal runs above M7
set low_wires {}
set high_signals {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set via NULL
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
      }
      set level [shape_level [$box getTechLayer] $via]
      if {$level < 5 && [overlaps $box {*}$keepout_box]} {
        lappend low_wires [$net getName]
      }
      if {!$supply && $level > 7} {
        lappend high_signals [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set via NULL
      set layer NULL
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
      } else {
        set layer [$shape getTechLayer]
      }
      set level [shape_level $layer $via]
      if {$level < 5 && [overlaps [$shape getBox] {*}$keepout_box]} {
        lappend low_wires [$net getName]
      }
      if {!$supply && $level > 7} {
        lappend high_signals [$net getName]
      }
    }
  }
}
if {$low_wires eq {}} {
  verdict keep-out PASS "no wire or via below M5 in the keep-out"
} else {
  set low_wires [lsort -unique $low_wires]
  verdict keep-out FAIL "[llength $low_wires] nets below M5 in the keep-out, first [lindex $low_wires 0]"
}

# Find the macro rows
source [file join [file dirname [info script]] .. flow btbp macro_names.tcl]
set banks {}
set table {}
set other_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp $bank_macro_pattern [$inst getName] -> bank way]} {
    dict set banks $bank $way $inst
  } elseif {$master eq "fakeram_256x64" && [regexp $table_macro_pattern [$inst getName] -> way]} {
    dict set table [expr {$way / 2}] [expr {$way % 2}] $inst
  } else {
    lappend other_macros [$inst getName]
  }
}
set spine_low [$core yMin]
set spine_high [$core yMax]
dict for {bank ways} $banks {
  dict for {way inst} $ways {
    if {$bank < 4} {
      set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
    }
  }
}

# Return the side of a macro that its signal pins lie on, and the half
# that its read data pins lie in
proc pin_sides {inst} {
  set box [$inst getBBox]
  set left [$box xMax]
  set right [$box xMin]
  set read_y 0
  set read_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set left [expr {min($left, [$pin xMin])}]
    set right [expr {max($right, [$pin xMax])}]
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      incr read_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr read_count
    }
  }
  if {$left == [$box xMin] && $right - $left < [$box getDX] / 2} {
    set side west
  } elseif {$right == [$box xMax] && $right - $left < [$box getDX] / 2} {
    set side east
  } else {
    set side mixed
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set read [expr {$read_y / max($read_count, 1) < $middle ? "low" : "high"}]
  return [list $side $read]
}

# Check the orientations, pin sides, channel, read pins and row edge of a pair
proc check_pair {label west east orients read edge edge_y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pitch [expr {round(0.048 * $dbu)}]
  set problems {}
  foreach inst [list $west $east] orient $orients side {east west} {
    if {[$inst getOrient] ne $orient} {
      lappend problems "[$inst getName] is [$inst getOrient], not $orient"
    }
    lassign [pin_sides $inst] pin_side read_side
    if {$pin_side ne $side} {
      lappend problems "[$inst getName] has its pins on the $pin_side side, not facing the channel"
    }
    if {$read ne {} && $read_side ne $read} {
      lappend problems "[$inst getName] has its read pins in its $read_side half"
    }
    if {$edge ne {} && abs([[$inst getBBox] $edge] - $edge_y) >= $pitch} {
      lappend problems "[$inst getName] is [um [expr {abs([[$inst getBBox] $edge] - $edge_y)}]] um off the core edge"
    }
  }
  set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {abs($channel - round(10.0 * $dbu)) > 1} {
    lappend problems "channel [um $channel] um, not 10"
  }
  if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
    lappend problems "ways not level"
  }
  if {$problems eq {}} {
    verdict macros PASS "$label: [join $orients /], pins face a [um $channel] um channel"
  } else {
    verdict macros FAIL "$label: [join $problems {; }]"
  }
}

# Check macro count, orientation and pin edges
if {[dict size $banks] != 8 || [dict size $table] != 2 || $other_macros ne {}} {
  verdict macros FAIL "found [dict size $banks] banks, [dict size $table] table pairs, unmatched {$other_macros}"
}
dict for {bank ways} $banks {
  if {[dict size $ways] != 2} {
    verdict macros FAIL "bank $bank has [dict size $ways] ways"
    continue
  }
  if {$bank < 4} {
    check_pair "bank $bank" [dict get $ways 0] [dict get $ways 1] {MY R0} low yMax [$core yMax]
  } else {
    check_pair "bank $bank" [dict get $ways 0] [dict get $ways 1] {R180 MX} high yMin [$core yMin]
  }
}
dict for {pair ways} $table {
  if {[dict size $ways] != 2} {
    verdict macros FAIL "footprint pair $pair has [dict size $ways] ways"
    continue
  }
  check_pair "footprint pair $pair" [dict get $ways 0] [dict get $ways 1] {MY R0} {} {} {}
}

# Check that macro pins sit on M4 tracks
set grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid getGridPatternY 0] origin count step
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [[$inst findITerm clk] getBBox]
  if {(([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step != 0} {
    lappend off_track [$inst getName]
  }
}
if {$off_track eq {}} {
  verdict macros PASS "every macro has its pins on M4 tracks"
} else {
  verdict macros FAIL "[llength $off_track] macros off the M4 tracks, first [lindex $off_track 0]"
}

# Return the edge that a port is required on
proc required_edge {name} {
  switch -regexp -- $name {
    {^fill_} {return north}
    {^(lkp_|fetched_|clk$)} {return west}
    {^l2_} {return east}
    {^(reg_|scan_|test_mode$|mbist_|cfg_clk$|rst_n$|cfg_rst_n$)} {return south}
  }
  return none
}

# Check pin edges
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set edge [required_edge [$bterm getName]]
  set box [$bterm getBBox]
  set placed [expr {[llength [$bterm getBPins]] > 0 && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"}]
  set layer_ok 1
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        set layer_ok 0
      }
    }
  }
  if {!$layer_ok} {
    lappend high_signals [$bterm getName]
  }
  switch $edge {
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
    south {set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $keepout_west}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $keepout_north}]}
    west {set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high}]}
    default {set ok 0}
  }
  if {!$placed || !$ok} {
    lappend wrong "[$bterm getName] ($edge)"
  }
}
if {$wrong eq {}} {
  verdict pins PASS "$pin_count pins on their edges, west ones in the spine, south and east ones clear of the keep-out"
} else {
  verdict pins FAIL "[llength $wrong] pins off their edge, first [lindex $wrong 0]"
}

# Check routing layers and supply pins
set layer_notes {}
if {[info exists ::env(MAX_ROUTING_LAYER)] && [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > 7} {
  lappend layer_notes "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
if {[$block getMaxRoutingLayer] > 7} {
  lappend layer_notes "routing layers reach level [$block getMaxRoutingLayer]"
}
set supply_pins {}
foreach net {VDD VSS} {
  set net [$block findNet $net]
  if {$net eq "NULL"} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend supply_pins "[$net getName]:[[$pin_box getTechLayer] getName]"
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
if {$high_signals ne {}} {
  set high_signals [lsort -unique $high_signals]
  lappend layer_notes "[llength $high_signals] signal nets above M7, first [lindex $high_signals 0]"
}
if {$supply_pins ne {VDD:M9 VSS:M9}} {
  lappend layer_notes "supply pins are {$supply_pins}, not M9 straps of VDD and VSS"
}
if {$layer_notes eq {}} {
  verdict layers PASS "signals on M1 to M7, supply pins on M9"
} else {
  verdict layers FAIL [join $layer_notes {; }]
}

# Follow a scan path from a net to the next scan input or scan output,
# through buffers, inverters and lockup latches
proc next_scan_stop {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth > 16} {
    return {end {}}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set stop [next_scan_stop [$output getNet] [expr {$depth + 1}]]
        if {[lindex $stop 0] ne "end"} {
          return $stop
        }
      }
    }
  }
  return {end {}}
}

# Check the scan chains
set lengths {}
set broken {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set length 0
  set net [$port getNet]
  while 1 {
    lassign [next_scan_stop $net] kind stop
    if {$kind ne "flop"} {
      break
    }
    incr length
    set net NULL
    foreach iterm [$stop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || $length > $scan_flops} {
      set kind end
      break
    }
  }
  lappend lengths $length
  if {$kind ne "port" || $stop ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends after $length flops at [expr {$kind eq {port} ? $stop : {no scan output}}]"
  }
}
set stitched [expr {[tcl::mathfunc::max {*}$lengths] > 0}]
if {!$stitched} {
  verdict scan SKIP "chains not stitched yet ($scan_flops scan flops)"
} elseif {$broken ne {}} {
  verdict scan FAIL "[join $broken {; }]"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set total [tcl::mathfunc::round [::tcl::mathop::+ {*}$lengths]]
  set figures "16 chains of $shortest to $longest flops, $total of $scan_flops scan flops"
  if {$longest > 1.05 * $shortest} {
    verdict scan FAIL "$figures, spread over 5%"
  } else {
    verdict scan PASS $figures
  }
}

finish
