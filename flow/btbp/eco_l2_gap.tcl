# ECO 1: L2 request spacing on the routed block

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
source flow/btbp/scan_procs.tcl
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE_DIR)
set edits_file $::env(ECO_EDITS)
set isolation_buffer BUFx2_ASAP7_75t_SL

# Open the routed and filled block of the release
read_platform {slow fast}
read_db $base_dir/final.odb
read_sdc $sdc_file
set_wire_values
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Find an instance or net under its netlist name
# The database escapes the brackets of flattened names.
proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] $name in the database"
  }
  return $object
}

# Take the fill out, and let the router follow the edits
remove_fillers
global_route -start_incremental

# Apply the edits of the cone comparison
# Each line is net, inst, flop, connect, disconnect or remove. A new flop
# takes the scan twin of its synthesized cell.
set touched {}
set choices {}
set new_cells {}
set new_flops {}
set removed 0
set edits [open $edits_file]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    inst {
      lassign $fields kind name master
      lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    flop {
      lassign $fields kind name master clock
      if {$clock ne "clk"} {
        error "eco: new flop $name is clocked by $clock, and this stage clocks new flops from clk leaves"
      }
      set scan_master [string map $scan_map [regsub {_ASAP7_75t_.*$} $master ""]]_ASAP7_75t_L
      set flop [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
      lappend new_cells $flop
      lappend new_flops $flop
    }
    connect {
      set alternatives [lassign $fields kind name pin net_name]
      set net [find_object Net $net_name]
      set iterm [[find_object Inst $name] findITerm $pin]
      $iterm connect $net
      lappend touched $net
      if {[llength $alternatives]} {
        lappend choices [list $iterm [concat [list $net] [lmap other $alternatives { find_object Net $other }]]]
      }
    }
    disconnect {
      lassign $fields kind name pin
      set iterm [[find_object Inst $name] findITerm $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [find_object Inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
          lappend touched [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
close $edits
puts "eco: [llength $new_cells] cells added ([llength $new_flops] flops), $removed cells removed"

# Drop nets that the removed cells left without pins
set dropped 0
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
set touched [lmap net [lsort -unique $touched] { expr {[catch {$net getName}] ? [continue] : $net} }]

# Place the new cells where their nets lead
# A cell starts at the mean of the pins of release cells on its nets, nets
# of more than 30 pins aside. A cell that sees only new cells, such as a new
# flop, waits until its new neighbours are placed and takes their mean.
# Pulled by the release's cells first, the copied gates stay beside the
# logic that they read and feed, and the long wires fall on new nets.
proc mean_position {inst kinds} {
  global new_cells
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 30} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set kind [expr {$cell in $new_cells ? "new" : "release"}]
      if {$cell eq $inst || $kind ni $kinds || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set unplaced {}
foreach inst $new_cells {
  set position [mean_position $inst release]
  if {$position eq ""} {
    lappend unplaced $inst
  } else {
    $inst setLocation {*}$position
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
  set waiting {}
  set placed_now {}
  foreach inst $unplaced {
    set position [mean_position $inst {release new}]
    if {$position eq ""} {
      lappend waiting $inst
    } else {
      lappend placed_now [list $inst $position]
    }
  }
  foreach entry $placed_now {
    lassign $entry inst position
    $inst setLocation {*}$position
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Take for each such input the net of the same values whose driver is
# nearest, and place the cells again
proc driver_distance {net inst} {
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      return [expr {abs($dx - $x) + abs($dy - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
  }
  return 1e18
}
set rewired 0
foreach choice $choices {
  lassign $choice iterm nets
  set inst [$iterm getInst]
  set best [$iterm getNet]
  foreach net $nets {
    if {[driver_distance $net $inst] < [driver_distance $best $inst]} {
      set best $net
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    lappend touched $best
    incr rewired
  }
}
foreach inst $new_cells {
  set position [mean_position $inst {release new}]
  if {$position ne ""} {
    $inst setLocation {*}$position
  }
}
puts "eco: $rewired inputs moved to a nearer net of the same values"

# Isolate the release's nets from far new loads
# A new gate whose input net is driven more than 20 um away would hang a
# long wire on a net that the flow sized for its own loads, which slows the
# release's paths through that net. A buffer beside the driver takes the
# load, and the long wire moves to the buffer's own net.
set isolation_distance [expr {20 * $dbu}]
set isolated 0
foreach inst [lrange $new_cells 0 end] {
  if {$inst in $new_flops} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] in $new_cells || [driver_distance $net $inst] <= $isolation_distance} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $isolation_buffer] "eco_isolation_$isolated"]
    set buffered [odb::dbNet_create $block "eco_isolation_net_$isolated"]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    lappend new_cells $buffer
    lappend touched $net $buffered
    incr isolated
  }
}
puts "eco: $isolated far inputs isolated by buffers beside their drivers"

# Legalize the new cells with every other cell locked
proc legalize_new {cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $new_cells

# Clock each new flop from the nearest leaf of clk
# Only leaves of the ungated clk tree are taken, found by the flops on them.
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set leaf_flops {}
foreach inst [$block getInsts] {
  if {$inst in $new_flops || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[regexp {^clknet_leaf_\d+_clk$} [$clock_net getName]]} {
    lappend leaf_flops $inst
  }
}
foreach flop $new_flops {
  set neighbour [nearest $flop $leaf_flops]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  lappend touched $leaf
  puts "eco: [$flop getName] clocked from [$leaf getName] beside [$neighbour getName]"
}

# Trace the scan chains back from their output buffers
# A chain is a list of flops and latches from scan_in to scan_out. Buffers,
# inverters and hold cells between them are passed.
proc chain_source {net} {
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
    if {[string match DLL* $master]} {
      return [list latch $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {logic {}}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {logic {}}
}
proc trace_chain {chain} {
  global block
  set members {}
  set net [[[$block findInst "scan_out_buffer_$chain"] findITerm A] getNet]
  while {1} {
    lassign [chain_source $net] kind inst
    switch $kind {
      flop {
        set members [linsert $members 0 $inst]
        set net [[$inst findITerm SI] getNet]
      }
      latch {
        set members [linsert $members 0 $inst]
        set net [[$inst findITerm D] getNet]
      }
      port {
        if {$inst ne "scan_in\[$chain\]"} {
          error "eco: chain $chain starts at port $inst"
        }
        return $members
      }
      default {
        error "eco: chain $chain is broken at [$net getName]"
      }
    }
  }
}

# Stitch each new flop before the nearest flop whose predecessor is also on
# a clk leaf, so that no lockup latch is needed and the scan wires stay short
set chains {}
set chain_of [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [trace_chain $chain]
  lappend chains $members
  set previous ""
  foreach inst $members {
    if {$previous ne "" && $previous in $leaf_flops && $inst in $leaf_flops} {
      dict set chain_of $inst $chain
    }
    set previous $inst
  }
}
set lengths [lmap members $chains { llength $members }]
foreach flop $new_flops {
  set next [nearest $flop [dict keys $chain_of]]
  set chain [dict get $chain_of $next]
  dict unset chain_of $next
  set si_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $si_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  lappend touched $si_net [[$next findITerm SE] getNet]
  puts "eco: [$flop getName] stitched into chain $chain before [$next getName]"
}

# Write the chain report of the changed layout
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain flops lockups first last"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [trace_chain $chain]
  set flops [lmap inst $members { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
  set lockups [expr {[llength $members] - [llength $flops]}]
  lappend lengths [llength $flops]
  puts $report "$chain [llength $flops] $lockups [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "eco: chains hold $shortest to $longest flops"
if {$longest - $shortest > $scan_balance * [tcl::mathfunc::double [tcl::mathfunc::round [expr [join $lengths +]]]] / $scan_chains} {
  error "eco: chain lengths $shortest to $longest are not within [expr {100 * $scan_balance}]%"
}

# Connect the supply pins of the new cells
global_connect

# Route the changed nets again
# Wires of nets whose pins changed are taken off, so that the router
# reroutes them whole.
set rerouted 0
foreach net [lsort -unique $touched] {
  if {[catch {$net getName}]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted changed nets taken off"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/eco_route.drc.rpt

# Time the extracted wires at both corners
proc time_extracted {name} {
  global build_dir platform_dir sdc_file
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  puts "eco: $name, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
time_extracted eco_route

# Repair setup on the new cells alone
# Every cell of the release is kept as it is, so that repair can only size
# the new cells and buffer the nets that they drive or load. The release's
# worst setup slack in the flow is 24 ps, so a margin of 20 ps aims repair
# at the paths that the ECO brought below it, such as the one from
# l2_req_ready, and at no other.
set eco_setup_margin 20
global_route -start_incremental
set cells_now [$block getInsts]
foreach inst $cells_now {
  if {$inst ni $new_cells} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
foreach inst $cells_now {
  if {$inst ni $new_cells} {
    $inst setDoNotTouch 0
  }
}
set setup_new [lmap inst [$block getInsts] { expr {$inst in $cells_now ? [continue] : $inst} }]
puts "eco: [llength $setup_new] cells added by setup repair"
lappend new_cells {*}$setup_new
legalize_new $new_cells
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/eco_setup.drc.rpt
time_extracted eco_setup

# Repair hold with the hold buffers, as the hold stage does
# Only the new hold cells are legalized and routed.
if {[sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  set cells_now [$block getInsts]
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold
  set_dont_use [get_lib_cells $hold_cells]
  set hold_new [lmap inst [$block getInsts] { expr {$inst in $cells_now ? [continue] : $inst} }]
  puts "eco: [llength $hold_new] hold cells added"
  legalize_new $hold_new
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/eco_hold.drc.rpt
  time_extracted eco_hold
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Time the extracted wires of the finished block
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "eco: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - $cells_before}] more than the release"
report_stage final
save_stage final
