# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net up to its port through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a data net up through buffers and inverters to a port or a flop
proc data_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {logic {}}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {logic {}}
}

# Remove tie cells and buffers that drive nothing
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
    return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Move a flop that is no synchronizer first stage to the end of a list
# An empty list stays empty, and a list of first stages alone gives none.
proc last_not_first_stage {members first_stage} {
  if {![llength $members]} {
    return {}
  }
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {![dict exists $first_stage $inst]} {
      return [concat [lreplace $members $index $index] [list $inst]]
    }
  }
  return none
}

# Place a new cell at a point in microns
proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Sort objects on a serpentine over 8 um stripes
proc serpentine {items positions} {
  set keyed {}
  foreach item $items {
    lassign [dict get $positions $item] x y
    set stripe [expr {int($y / 8.0)}]
    lappend keyed [list [expr {$stripe * 1e6 + ($stripe % 2 ? -$x : $x)}] $item]
  }
  return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

# Collect the scan flops with clock domain and place
set flops {}
set positions [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops $inst
  dict set positions $inst [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict set domain $inst $clock
}

# Mark the first stages of synchronizers
# A flop whose data comes from an asynchronous pin or from a flop of the
# other clock is a first stage. No chain may end there, or the crossing check
# sees a second reader of the stage.
set asynchronous_pins {rst_n cfg_rst_n mbist_en}
set first_stage [dict create]
foreach inst $flops {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {($kind eq "port" && $source in $asynchronous_pins) ||
      ($kind eq "flop" && [dict get $domain $source] ne [dict get $domain $inst])} {
    dict set first_stage $inst 1
  }
}
puts "scan stitch: [llength $flops] flops, [dict size $first_stage] synchronizer first stages"

# Cut the serpentine into balanced chains
set ordered [serpentine $flops $positions]
set count [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  # Keep each domain together so a chain crosses clocks at most once
  set core_part {}
  set other_part {}
  foreach inst $members {
    if {[dict get $domain $inst] eq "clk"} {
      lappend core_part $inst
    } else {
      lappend other_part $inst
    }
  }

  # End the chain, and its cfg_clk part, on flops that are no synchronizer first stages
  # The scan outputs are timed on clk, so a chain that ended on a cfg_clk flop
  # would make its port a crossing. The last cfg_clk flop feeds the lockup
  # latch, which a first stage may not feed either.
  set members {}
  foreach {head tail} [list $other_part $core_part $core_part $other_part] {
    if {![llength $tail]} {
      set tail $head
      set head {}
    }
    set head [last_not_first_stage $head $first_stage]
    set tail [last_not_first_stage $tail $first_stage]
    if {$head ne "none" && $tail ne "none"} {
      set members [concat $head $tail]
      break
    }
  }
  if {![llength $members]} {
    error "scan stitch: chain $chain cannot end on a flop other than a synchronizer first stage"
  }
  lappend chains $members
}

# Check the balance
set lengths [lmap members $chains { llength $members }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > $scan_balance * $count / $scan_chains} {
  error "scan stitch: chain lengths $shortest to $longest are not within [expr {100 * $scan_balance}]%"
}

# Stitch each chain from its scan_in to its scan_out port
# The port buffers are kept from repair, which would remove them, since
# sign-off wants a buffer at every port that switches.
set lockup [$db findMaster $lockup_master]
set port_buffer [$db findMaster $scan_enable_buffer]
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain flops lockups first last"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  # Buffer the scan input pin
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_pin_$chain"]
    $in_port connect $in_net
  }
  lassign [$in_port getFirstPinLocation] found px py
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  place_at $buffer [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]
  [$buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block "scan_in_$chain"]
  [$buffer findITerm Y] connect $previous_net
  $buffer setDoNotTouch 1

  # Chain the flops, with a lockup latch where the clock changes
  set previous ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      lassign [dict get $positions $previous] x y
      place_at $latch $x $y
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      incr chain_lockups
    }
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  incr lockups $chain_lockups

  # Drive the scan output pin from the last flop through a buffer
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dangling $old_net
  }
  lassign [$out_port getFirstPinLocation] found px py
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  place_at $buffer [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]
  [$buffer findITerm A] connect $previous_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $out_net
  $buffer setDoNotTouch 1
  $out_port connect $out_net
  puts $report "$chain [llength $members] $chain_lockups [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "scan stitch: $scan_chains chains of $shortest to $longest flops, $lockups lockup latches"

# Open the inferred clock gates in shift
# Synthesis ties the test enable of the clock gates that it adds to 0.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  set driver [expr {$test_net eq "NULL" ? "" : [net_driver $test_net]}]
  if {$test_net eq "NULL" || ($driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    if {$test_net ne "NULL"} {
      remove_dangling $test_net
    }
    incr opened
  }
}
puts "scan stitch: $opened inferred clock gates opened by scan_en"

# Build a buffer tree on scan_en by location
# Cells and nets get different names, since some netlist readers refuse a
# cell that has the name of a net.
set loads {}
set load_positions [dict create]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads $iterm
    dict set load_positions $iterm [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set leaf_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set ordered [serpentine $loads $load_positions]
  set next {}
  set next_positions [dict create]
  set groups [expr {([llength $ordered] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $ordered] / $groups}]
    set last [expr {($group + 1) * [llength $ordered] / $groups - 1}]
    set members [lrange $ordered $first $last]
    set buffer [odb::dbInst_create $block $leaf_master "scan_en_buffer_${level}_$group"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$group"]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [dict get $load_positions $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    place_at $buffer $x $y
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next $input
    dict set next_positions $input [list $x $y]
  }
  set loads $next
  set load_positions $next_positions
  incr level
}

# Drive the tree from one strong buffer at the pin
lassign [[$block findBTerm scan_en] getFirstPinLocation] found px py
set root [odb::dbInst_create $block [$db findMaster $scan_enable_root_buffer] scan_en_root_buffer]
place_at $root [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]
set root_net [odb::dbNet_create $block scan_en_root]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
[$root findITerm Y] connect $root_net
$root setDoNotTouch 1
puts "scan stitch: scan_en tree of $level levels under one root buffer"
