# Scan chain procedures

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

# Remove tie cells, buffers and inverters that drive nothing
# Port buffers, which are kept from repair, stay.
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
  if {[$inst isDoNotTouch] || ![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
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


# Mark the first stages of synchronizers
# A flop whose data comes from an asynchronous pin or from a flop of the
# other clock is a first stage. No chain may end there, or the crossing check
# sees a second reader of the stage.
proc first_stages {flops domain} {
  set asynchronous_pins {rst_n cfg_rst_n mbist_en}
  set first_stage [dict create]
  foreach inst $flops {
    lassign [data_source [[$inst findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in $asynchronous_pins) ||
        ($kind eq "flop" && [dict get $domain $source] ne [dict get $domain $inst])} {
      dict set first_stage $inst 1
    }
  }
  return $first_stage
}

# Put a chain's domains in order and pick its ends
# Each domain stays together, so a chain crosses clocks at most once. The
# scan outputs are timed on clk, so a chain that ended on a cfg_clk flop
# would make its port a crossing, and neither a chain nor its first part may
# end on a synchronizer first stage. The clk part goes last where it can.
proc order_domains {parts domain first_stage} {
  set core_part {}
  set other_part {}
  foreach inst [concat {*}$parts] {
    if {[dict get $domain $inst] eq "clk"} {
      lappend core_part $inst
    } else {
      lappend other_part $inst
    }
  }
  foreach {head tail} [list $other_part $core_part $core_part $other_part] {
    if {![llength $tail]} {
      set tail $head
      set head {}
    }
    set head [last_not_first_stage $head $first_stage]
    set tail [last_not_first_stage $tail $first_stage]
    if {$head ne "none" && $tail ne "none"} {
      return [concat $head $tail]
    }
  }
  return {}
}

# Link a chain's flops from a net, with a lockup latch where the clock changes
# Returns the last flop's output net and the number of lockup latches.
proc link_chain {chain members domain in_net} {
  global block lockup_master
  set lockup [[ord::get_db] findMaster $lockup_master]
  set previous ""
  set previous_net $in_net
  set lockups 0
  foreach inst $members {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  return [list $previous_net $lockups]
}

# Collect the scan flops with their clock domain and place
proc collect_scan_flops {} {
  global block dbu flops positions domain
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
}

# Check that the chains are within the balance
proc check_balance {chains count} {
  global scan_balance scan_chains
  set lengths [lmap members $chains { llength $members }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > $scan_balance * $count / $scan_chains} {
    error "scan stitch: chain lengths $shortest to $longest are not within [expr {100 * $scan_balance}]%"
  }
  return [list $shortest $longest]
}
