# Threshold assignment on the routed block

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
load_stage route {slow fast typ}
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Extract the routed wires and time them at SS, FF and TT
extract_layout vt_route {slow fast typ}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the SLVT flavour of a cell that may take it
# Clock gates, latches, hold cells, macros, cells that drive a clock and
# cells already in SLVT are left alone. A register may take it only where it
# launches the path.
proc slvt_master {inst {launch 0}} {
  global db
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return NULL
  }
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
    return NULL
  }
  if {[regexp {^(ICG|DHL|DLL|HB|TAPCELL|FILLER|DECAP)} $base]} {
    return NULL
  }
  if {[regexp {^(DFF|SDF)} $base] && !$launch} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} {
        return NULL
      }
    }
  }
  return [$db findMaster ${base}_ASAP7_75t_SL]
}

# List the cells of a path's data part
proc path_cells {path} {
  global block
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# Read the FF hold slack of the endpoints within a window
proc hold_slacks {window} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -scene fast -slack_max $window \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}

# Read the TT leakage of the block in watts
proc leakage {} {
  sta::with_output_to_variable text { report_power -scene typ -digits 6 }
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "vt: no total line in report_power"
  }
  return $watts
}

proc worst_setup {} {
  return [sta::format_time [sta::worst_slack_cmd max] 3]
}

proc count_slvt {} {
  global block
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

set leakage_before [leakage]
set worst [worst_setup]
lassign [count_slvt] slvt_before cells
puts "vt: before, worst setup $worst ps at SS, $slvt_before of $cells cells SLVT, TT leakage [format %.2f [expr {$leakage_before * 1e6}]] uW"

# Swap the cells of the worst paths to SLVT, round by round
# Each round takes every endpoint below the margin at SS and swaps the data
# cells of its worst path. A swap that takes an FF hold path through it below
# the hold stage's need margin, with a loss of more than 0.5 ps, is undone,
# so hold repair gets no new work from the swaps.
set swapped [dict create]
set report [open $build_dir/reports/vt.rpt w]
puts $report [format "%5s  %9s  %9s  %7s  %6s  %7s" round before_ps after_ps ends swaps undone]
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -scene slow -slack_max $vt_setup_margin \
               -group_path_count 1000000 -endpoint_path_count 1]
  set ends [llength $paths]
  if {!$ends} {
    puts "vt: round $round, no endpoint below $vt_setup_margin ps"
    break
  }
  set hold_before [hold_slacks [expr {$hold_need_margin + $vt_hold_window}]]
  set round_swaps [dict create]
  foreach path $paths {
    set cells [path_cells $path]
    foreach inst $cells {
      if {[dict exists $round_swaps $inst]} {
        continue
      }
      set target [slvt_master $inst [expr {$inst eq [lindex $cells 0]}]]
      if {$target eq "NULL"} {
        continue
      }
      dict set round_swaps $inst [$inst getMaster]
      $inst swapMaster $target
    }
  }

  # Undo swaps that cost hold at FF
  set undone 0
  for {set check 0} {$check < 4} {incr check} {
    set broken {}
    foreach path [find_timing_paths -path_delay min -scene fast -slack_max $hold_need_margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $hold_before $end] && $slack >= [dict get $hold_before $end] - 0.5} {
        continue
      }
      foreach inst [path_cells $path] {
        if {[dict exists $round_swaps $inst] && $inst ni $broken} {
          lappend broken $inst
        }
      }
    }
    if {![llength $broken]} {
      break
    }
    foreach inst $broken {
      $inst swapMaster [dict get $round_swaps $inst]
      dict unset round_swaps $inst
      incr undone
    }
  }

  set after [worst_setup]
  puts $report [format "%5d  %9.1f  %9.1f  %7d  %6d  %7d" $round $worst $after $ends [dict size $round_swaps] $undone]
  puts "vt: round $round, $ends endpoints below $vt_setup_margin ps, [dict size $round_swaps] cells to SLVT, $undone undone for hold, worst setup $worst -> $after ps"
  dict for {inst master} $round_swaps {
    if {![dict exists $swapped $inst]} {
      dict set swapped $inst $master
    }
  }
  if {![dict size $round_swaps] || $after < $worst + $vt_min_gain} {
    set worst $after
    break
  }
  set worst $after
}

# Report the swaps, the share and the leakage
set leakage_after [leakage]
lassign [count_slvt] slvt_after cells
set share [expr {100.0 * $slvt_after / $cells}]
set line "vt: [dict size $swapped] cells to SLVT, $slvt_after of $cells cells SLVT ([format %.1f $share]%), worst setup $worst ps at SS, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, TT leakage [format %.2f [expr {$leakage_before * 1e6}]] -> [format %.2f [expr {$leakage_after * 1e6}]] uW ([format %+.2f [expr {($leakage_after - $leakage_before) * 1e6}]] uW)"
puts $report $line
dict for {inst master} $swapped {
  puts $report "[$inst getName] [$master getName] [[$inst getMaster] getName]"
}
close $report
puts $line

report_stage vt
save_stage vt
