# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/btbp/scan_procs.tcl

# Collect the scan flops and the synchronizer first stages
collect_scan_flops
set first_stage [first_stages $flops $domain]
puts "scan stitch: [llength $flops] flops, [dict size $first_stage] synchronizer first stages"

# Cut the serpentine into balanced chains
set ordered [serpentine $flops $positions]
set count [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set members [order_domains [list [lrange $ordered $start [expr {$end - 1}]]] $domain $first_stage]
  set start $end
  if {![llength $members]} {
    error "scan stitch: chain $chain cannot end on a flop other than a synchronizer first stage"
  }
  lappend chains $members
}
lassign [check_balance $chains $count] shortest longest

# Stitch each chain from its scan_in to its scan_out port
# The port buffers are kept from repair, which would remove them, since
# sign-off wants a buffer at every port that switches.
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
  lassign [link_chain $chain $members $domain $previous_net] previous_net chain_lockups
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
