# Check of the standalone constraints against the flow's

source scripts/views_corner.tcl
set step [views_setting VIEWS_STEP {flow views compare}]
set grade [views_setting BTBP_GRADE]
set modes {func shift mbist}
set corners {ss tt ff}
set tolerance 0.5

# Write each port's worst setup and hold slack
# Slacks with and without the credit for clock reconvergence pessimism are
# both kept, because a port delay given as a number gets no such credit.
proc write_port_slacks {path} {
  set rows {}
  foreach port [get_ports *] {
    dict set rows [get_full_name $port] [list [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  sta::set_crpr_enabled 0
  foreach port [get_ports *] {
    dict lappend rows [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
  sta::set_crpr_enabled 1
  set table [open $path w]
  puts $table "# port direction setup hold setup_no_crpr hold_no_crpr"
  foreach name [lsort -dictionary [dict keys $rows]] {
    puts $table [concat [list $name] [dict get $rows $name]]
  }
  close $table
  puts "wrote $path, [dict size $rows] ports"
}

# Time the ports with the committed constraints, as the flow does
# BTBP_GRADE, which this session is given, selects the grade.
if {$step eq "flow"} {
  set mode [views_setting VIEWS_MODE $modes]
  set corner [views_setting VIEWS_CORNER $corners]
  puts "check views sdc: $mode at $corner, grade $grade, flow constraints"
  set ::clock_tree_built 1
  read_platform [dict get $corner_of $corner]
  read_db [need_file $build_dir/final.odb]
  read_spef [need_file $build_dir/final.spef]
  read_sdc [need_file constraints/btbp_$mode.sdc]
  set_propagated_clock [all_clocks]
  puts [format "clk period %.1f ps" [get_property [get_clocks clk] period]]
  write_port_slacks $work_dir/slack_flow_${grade}_${mode}_$corner.txt
  exit
}

# Time the ports with the standalone file and nothing else
if {$step eq "views"} {
  set mode [views_setting VIEWS_MODE $modes]
  set corner [views_setting VIEWS_CORNER $corners]
  set path [standalone_sdc $grade $mode]
  puts "check views sdc: $mode at $corner, grade $grade, standalone constraints [file tail $path]"
  read_corner_libraries $corner
  read_routed_netlist
  set ::btbp_corner $corner
  read_sdc [need_file $path]
  puts [format "clk period %.1f ps" [get_property [get_clocks clk] period]]
  write_port_slacks $work_dir/slack_views_${grade}_${mode}_$corner.txt
  exit
}

# Read a table of port slacks
proc read_slacks {path} {
  set channel [open [need_file $path]]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "$path: cannot read the line: $line"
    }
    set values [lrange $line 2 end]
    foreach value $values {
      if {![string is double -strict $value] && $value ni {INF -INF}} {
        error "$path: not a slack: $value"
      }
    }
    dict set rows [lindex $line 0] [concat [lindex $line 1] $values]
  }
  close $channel
  if {[dict size $rows] == 0} {
    error "$path holds no port"
  }
  return $rows
}

# Name the group of a port
proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Compare every port of the grade in each mode at each corner
# Both sessions are compared with the credit for clock reconvergence
# pessimism off, because a port delay given as a number cannot carry the
# credit that a reference pin earns. The credit that the numbers give up is
# the gap between the two with the credit on, and it is shown. A port that
# only one session lists passes only if nothing times it, as for the supply
# pins of the layout.
try {
  set failed {}
  foreach mode $modes {
    set mode_failures 0
    set worst_difference 0.0
    set worst_credit 0.0
    foreach corner $corners {
      set flow [read_slacks $work_dir/slack_flow_${grade}_${mode}_$corner.txt]
      set views [read_slacks $work_dir/slack_views_${grade}_${mode}_$corner.txt]
      set groups {}
      foreach port [lsort -unique -dictionary [concat [dict keys $flow] [dict keys $views]]] {
        if {![dict exists $flow $port] || ![dict exists $views $port]} {
          set row [expr {[dict exists $flow $port] ? [dict get $flow $port] : [dict get $views $port]}]
          if {[lsort -unique [lrange $row 1 end]] ne "INF" && [incr mode_failures] <= 20} {
            puts "check views sdc: $grade $mode $corner: $port is timed in one session only"
          }
          continue
        }
        lassign [dict get $flow $port] direction setup hold setup_plain hold_plain
        lassign [dict get $views $port] - views_setup views_hold views_setup_plain views_hold_plain
        set group [port_group $port]
        foreach side {setup hold} flow_credit [list $setup $hold] flow_plain [list $setup_plain $hold_plain] \
                standalone [list $views_setup $views_hold] standalone_plain [list $views_setup_plain $views_hold_plain] {
          if {[string match *INF* "$flow_plain $standalone_plain $flow_credit $standalone"]} {
            if {($flow_plain ne $standalone_plain || $flow_credit ne $standalone) && [incr mode_failures] <= 20} {
              puts "check views sdc: $grade $mode $corner $port $side: flow $flow_plain, standalone $standalone_plain"
            }
            continue
          }
          set difference [expr {$standalone_plain - $flow_plain}]
          set credit [expr {$flow_credit - $standalone}]
          set worst_difference [expr {max($worst_difference, abs($difference))}]
          set worst_credit [expr {max($worst_credit, $credit)}]
          if {(abs($difference) > $tolerance || $credit < -$tolerance) && [incr mode_failures] <= 20} {
            puts [format "check views sdc: %s %s %s %s %s: flow %.2f ps (%.2f with credit), standalone %.2f ps (%.2f)" \
                    $grade $mode $corner $port $side $flow_plain $flow_credit $standalone_plain $standalone]
          }
          set key [list $group $side]
          if {![dict exists $groups $key] || $standalone < [lindex [dict get $groups $key] 1]} {
            dict set groups $key [list $direction $standalone $flow_credit]
          }
        }
      }

      # Print the worst slack of each port group
      puts ""
      puts "$mode at $corner, grade $grade, worst slack of each port group (ps)"
      puts [format "  %-22s %-6s %9s %9s %9s %9s" group dir setup flow hold flow]
      foreach group [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]] {
        set cells {}
        foreach side {setup hold} {
          if {[dict exists $groups [list $group $side]]} {
            lassign [dict get $groups [list $group $side]] direction standalone flow_credit
            lappend cells [format "%9.1f %9.1f" $standalone $flow_credit]
          } else {
            lappend cells [format "%9s %9s" - -]
          }
        }
        puts [format "  %-22s %-6s %s %s" $group $direction {*}$cells]
      }
    }
    if {$mode_failures} {
      puts [format "FAIL: views sdc %s %s, %d port slacks differ from the flow's by more than %.1f ps" $grade $mode $mode_failures $tolerance]
      lappend failed $mode
    } else {
      puts [format "PASS: views sdc %s %s, every port slack at %s within %.1f ps of the flow's (largest %.3f ps); the numbers give up at most %.1f ps of reconvergence credit" \
              $grade $mode [join $corners {, }] $tolerance $worst_difference $worst_credit]
    }
  }
} on error message {
  puts "FAIL: views sdc $grade, the comparison could not run: $message"
  exit 1
}
if {[llength $failed]} {
  exit 1
}
exit 0
