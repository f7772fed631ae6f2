# Scan chain stitch by clock leaf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/btbp/scan_procs.tcl

# Read the latest arrival of a clock pin at the fast corner
proc leaf_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\((cfg_clk|clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "scan stitch: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Take the chains apart
# The flops keep their functional nets. Buffers and inverters left without a
# load, the latches and the scan output hookups go. The port buffers stay.
proc remove_all_dangling {names} {
  global block
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dangling $net
    }
  }
}
set count_before [llength [$block getInsts]]
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set buffer [$block findInst "scan_out_buffer_$chain"]
  $buffer setDoNotTouch 0
  lappend old_nets [[[$buffer findITerm A] getNet] getName]
  [$buffer findITerm A] disconnect
}
remove_all_dangling $old_nets
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set latch_net [[$inst findITerm Q] getNet]
    if {[llength [$latch_net getITerms]] > 1} {
      error "scan stitch: [$inst getName] still drives a load"
    }
    lappend old_nets [[[$inst findITerm D] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $latch_net
  }
}
remove_all_dangling $old_nets
set removed [expr {$count_before - [llength [$block getInsts]]}]
puts "scan stitch: chains taken apart, $removed latches, buffers and inverters left without a load removed"

# Group the flops by clock leaf
# A leaf is the net at a flop's clock pin. Its arrival is read at the driver.
collect_scan_flops
set first_stage [first_stages $flops $domain]
set leaves [dict create]
foreach inst $flops {
  dict lappend leaves [[$inst findITerm CLK] getNet] $inst
}
set leaf_time [dict create]
set leaf_place [dict create]
dict for {net members} $leaves {
  set driver [net_driver $net]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  dict set leaf_time $net [leaf_arrival $pin]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [dict get $positions $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set leaf_place $net [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
puts "scan stitch: [llength $flops] flops on [dict size $leaves] clock leaves"

# Order the leaves over the core in four bands
# The chains are cut from this order, so each chain covers a compact part of
# the core, about a quarter of a band, and its hops stay short.
set core [$block getCoreArea]
set band_height [expr {[$core dy] / 4.0 / $dbu}]
set keyed {}
dict for {net place} $leaf_place {
  lassign $place x y
  set band [expr {min(3, int(($y - [$core yMin] / $dbu) / $band_height))}]
  lappend keyed [list [expr {$band * 1e6 + ($band % 2 ? -$x : $x)}] $net]
}
set ordered {}
foreach entry [lsort -real -index 0 $keyed] {
  lappend ordered {*}[dict get $leaves [lindex $entry 1]]
}

# Put the nearest flop next, from a start point
proc nearest_first {members x y} {
  global positions
  set path {}
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $members {
      lassign [dict get $positions $inst] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend path $inst
    lassign [dict get $positions $inst] x y
  }
  return $path
}

# Cut the ordered flops into balanced slices
set count [llength $ordered]
set slices {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  lappend slices [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}

# Move lone synchronizer first stages to a slice of their own clock
# A slice whose flops of one clock are all first stages cannot end that part
# on another flop, so they join the nearest slice that holds other flops of
# that clock, which gives back as many flops of the other clock.
for {set index 0} {$index < $scan_chains} {incr index} {
  set lone [dict create]
  set ends [dict create]
  foreach inst [lindex $slices $index] {
    if {[dict exists $first_stage $inst]} {
      dict lappend lone [dict get $domain $inst] $inst
    } else {
      dict set ends [dict get $domain $inst] 1
    }
  }
  dict for {clock members} $lone {
    if {[dict exists $ends $clock]} {
      continue
    }
    set target ""
    for {set step 1} {$step < $scan_chains && $target eq ""} {incr step} {
      foreach other [list [expr {$index - $step}] [expr {$index + $step}]] {
        if {$other < 0 || $other >= $scan_chains || $target ne ""} {
          continue
        }
        foreach inst [lindex $slices $other] {
          if {[dict get $domain $inst] eq $clock && ![dict exists $first_stage $inst]} {
            set target $other
            break
          }
        }
      }
    }
    if {$target eq ""} {
      error "scan stitch: no chain holds a $clock flop to end the first stages of chain $index"
    }
    set kept [lindex $slices $index]
    foreach inst $members {
      set kept [lsearch -all -inline -not -exact $kept $inst]
    }
    set given [lindex $slices $target]
    set back {}
    set order [expr {$target < $index ? [lreverse $given] : $given}]
    foreach inst $order {
      if {[llength $back] == [llength $members]} {
        break
      }
      if {[dict get $domain $inst] ne $clock && ![dict exists $first_stage $inst]} {
        lappend back $inst
      }
    }
    foreach inst $back {
      set given [lsearch -all -inline -not -exact $given $inst]
    }
    lset slices $index [concat $kept $back]
    lset slices $target [concat $given $members]
    puts "scan stitch: [llength $members] $clock first stages moved from chain $index to chain $target for [llength $back] other flops"
  }
}

# Order each chain by falling leaf arrival
# A hop between leaves then launches on a clock that arrives no earlier than
# the capture clock, so it needs no hold buffer. Within a leaf the flops
# follow each other by distance, since their arrivals differ by a few ps.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set part [dict create]
  foreach inst [lindex $slices $chain] {
    dict lappend part [[$inst findITerm CLK] getNet] $inst
  }
  set by_time [lmap net [dict keys $part] { list [dict get $leaf_time $net] $net }]
  set members {}
  lassign [dict get $positions [lindex [dict values $part] 0 0]] x y
  foreach entry [lsort -real -decreasing -index 0 $by_time] {
    set run [nearest_first [dict get $part [lindex $entry 1]] $x $y]
    lappend members {*}$run
    lassign [dict get $positions [lindex $run end]] x y
  }
  set members [order_domains [list $members] $domain $first_stage]
  if {![llength $members]} {
    error "scan stitch: chain $chain cannot end on a flop other than a synchronizer first stage"
  }
  lappend chains $members
}
lassign [check_balance $chains $count] shortest longest

# Give the chains to the scan ports in order along the edge
set by_x {}
set index 0
foreach members $chains {
  set sum_x 0.0
  foreach inst $members {
    set sum_x [expr {$sum_x + [lindex [dict get $positions $inst] 0]}]
  }
  lappend by_x [list [expr {$sum_x / [llength $members]}] $index]
  incr index
}
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found px py
  lappend ports [list $px $chain]
}
set port_chain {}
foreach port [lsort -integer -index 0 $ports] chain [lsort -real -index 0 $by_x] {
  dict set port_chain [lindex $port 1] [lindex $chain 1]
}

# Stitch each chain between its port buffers
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain flops lockups first last"
set lockups 0
set inverted 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains [dict get $port_chain $chain]]
  set in_net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  lassign [link_chain $chain $members $domain $in_net] out_net chain_lockups
  incr lockups $chain_lockups
  set buffer [$block findInst "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $out_net
  $buffer setDoNotTouch 1
  puts $report "$chain [llength $members] $chain_lockups [[lindex $members 0] getName] [[lindex $members end] getName]"

  # Count the hops that capture on a later leaf
  set previous ""
  foreach inst $members {
    if {$previous ne "" && [dict get $domain $previous] eq [dict get $domain $inst]} {
      set launch [dict get $leaf_time [[$previous findITerm CLK] getNet]]
      set capture [dict get $leaf_time [[$inst findITerm CLK] getNet]]
      if {$capture > $launch} {
        incr inverted
      }
    }
    set previous $inst
  }
}
close $report
puts "scan stitch: $scan_chains chains of $shortest to $longest flops, $lockups lockup latches"
puts "scan stitch: $inverted hops capture on a leaf that arrives later than the launching one"
