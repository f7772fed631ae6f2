# Check of the timing models against the routed netlist

source scripts/views_corner.tcl
set step [views_setting VIEWS_STEP {flat wrapper compare}]
set corners {ss tt ff}
set tolerance 2.0

# Write each port's figures
# For an input, the latest and earliest arrivals that still meet setup and
# hold, counted from the clock edge at the block's clock pin. With a driving
# cell the timer gives a port the arrival at the cell's input, so the cell's
# delay into the pin's load counts in these figures. For an output, the
# latest and earliest arrivals at the pin, so its clock-to-output times.
# Each side is marked by the kind of its worst path: clocked, bound by a
# set_max_delay, on a clock source, or untimed.
proc is_time {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc path_kind {port direction side} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
  }
  if {[get_full_name $port] in $sources} {
    return clock
  }
  set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $side] \
                                        : [find_timing_paths -to $port -path_delay $side]}]
  if {![llength $ends]} {
    return untimed
  }
  if {[[lindex $ends 0] is_path_delay]} {
    return bound
  }
  return clocked
}

proc write_port_figures {path} {
  set table [open $path w]
  puts $table "# port direction latest earliest latest_kind earliest_kind"
  set count 0
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set lates [lmap edge {rise fall} { get_property $port arrival_max_$edge }]
    set earlies [lmap edge {rise fall} { get_property $port arrival_min_$edge }]
    set late INF
    set early INF
    if {[is_time [lindex $lates 0]] && [is_time [lindex $lates 1]]} {
      set late [tcl::mathfunc::max {*}$lates]
    }
    if {[is_time [lindex $earlies 0]] && [is_time [lindex $earlies 1]]} {
      set early [tcl::mathfunc::min {*}$earlies]
    }
    if {$direction eq "input"} {
      set setup [get_property $port slack_max]
      set hold [get_property $port slack_min]
      set late [expr {[is_time $late] && [is_time $setup] ? $late + $setup : "INF"}]
      set early [expr {[is_time $early] && [is_time $hold] ? $early - $hold : "INF"}]
    }
    puts $table [list [get_full_name $port] $direction $late $early \
                   [path_kind $port $direction max] [path_kind $port $direction min]]
    incr count
  }
  close $table
  puts "wrote $path, $count ports"
}

# Pick the constraints
# The model is written without the driving cells, and it is judged with
# them, as the top times the block. Each input's wire stands in the model as
# a lumped pin capacitance, so only a short wire between a pin and its first
# cell lets both readings agree. The bare comparison stays at SS to show the
# model's own error.
# The driven constraints are the standalone func file of the grade that the
# session names. The models are written at the layout's grade, so the bare
# constraints exist at that grade only.
set model_grade [views_setting VIEWS_MODEL_GRADE]

proc constraint_file {constraints grade} {
  global work_dir model_grade
  if {$constraints eq "driven"} {
    return [need_file [standalone_sdc $grade func]]
  }
  if {$grade ne $model_grade} {
    error "the bare constraints exist only at the grade $model_grade, not at $grade"
  }
  return [need_file $work_dir/btbp_func_model.sdc]
}

# Time the routed netlist at one corner
if {$step eq "flat"} {
  set corner [views_setting VIEWS_CORNER $corners]
  set constraints [views_setting VIEWS_CONSTRAINTS {bare driven}]
  set grade [views_setting BTBP_GRADE]
  puts "check model: flat netlist at $corner, $constraints constraints, grade $grade"
  read_corner_libraries $corner
  read_routed_netlist
  set ::btbp_corner $corner
  read_sdc [constraint_file $constraints $grade]
  write_port_figures $work_dir/model_flat_${corner}_${constraints}_$grade.txt
  exit
}

# Time one model in an empty wrapper with the same constraints
# The wrapper takes its ports from the routed netlist's header and connects
# each to the pin of the same name on the model's cell. The corner's cell
# libraries are read for the driving cell.
if {$step eq "wrapper"} {
  set corner [views_setting VIEWS_CORNER $corners]
  set constraints [views_setting VIEWS_CONSTRAINTS {bare driven}]
  set grade [views_setting BTBP_GRADE]
  puts "check model: $corner model in a wrapper, $constraints constraints, grade $grade"
  set channel [open [need_file $build_dir/final.v]]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+)\s*;} $line -> kind range name]} {
      lappend declarations "  $kind $range$name;"
      lappend names $name
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {![llength $names]} {
    error "no port declarations found in $build_dir/final.v"
  }
  set wrapper $work_dir/btbp_wrapper_$corner.v
  set channel [open $wrapper w]
  puts $channel "module btbp_wrapper ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_$design ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "wrote $wrapper, [llength $names] ports"

  read_corner_libraries $corner
  read_liberty [need_file $views_dir/btbp_$corner.lib]
  read_verilog $wrapper
  link_design btbp_wrapper
  set ::btbp_corner $corner
  read_sdc [constraint_file $constraints $grade]
  write_port_figures $work_dir/model_wrapper_${corner}_${constraints}_$grade.txt
  exit
}

# Read a table of port figures
proc read_figures {path} {
  set channel [open [need_file $path]]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "$path: cannot read the line: $line"
    }
    lassign $line name direction late early late_kind early_kind
    foreach value [list $late $early] {
      if {![string is double -strict $value]} {
        error "$path: not a time: $value"
      }
    }
    foreach kind [list $late_kind $early_kind] {
      if {$kind ni {clocked bound clock untimed}} {
        error "$path: not a kind of path: $kind"
      }
    }
    dict set rows $name [lrange $line 1 end]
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

# Compare one corner's model with the flat netlist under one set of constraints and grade
# Every clocked side of every port must agree within the tolerance. Sides
# whose worst path is bound by a set_max_delay are left out, because the
# model holds the clock latency in its arcs, which -ignore_clock_latency then
# cannot take off. Clock sources are left out too.
proc compare_figures {corner constraints grade} {
  global work_dir tolerance
  set label "$corner $constraints $grade"
  set failures 0
  set skipped 0
  set compared 0
  set worst 0.0
  set flat [read_figures $work_dir/model_flat_${corner}_${constraints}_$grade.txt]
  set model [read_figures $work_dir/model_wrapper_${corner}_${constraints}_$grade.txt]
  set groups {}
  foreach port [lsort -unique -dictionary [concat [dict keys $flat] [dict keys $model]]] {
    if {![dict exists $flat $port] || ![dict exists $model $port]} {
      puts "check model: $label: $port is in one session only"
      incr failures
      continue
    }
    lassign [dict get $flat $port] direction flat_late flat_early late_kind early_kind
    lassign [dict get $model $port] - model_late model_early
    foreach side {latest earliest} kind [list $late_kind $early_kind] \
            flat_time [list $flat_late $flat_early] model_time [list $model_late $model_early] {
      if {$kind in {bound clock}} {
        incr skipped
        continue
      }
      if {$kind eq "untimed" || ![is_time $flat_time] || ![is_time $model_time]} {
        if {$flat_time ne $model_time && [incr failures] <= 20} {
          puts "check model: $label: $port $side: flat $flat_time, model $model_time"
        }
        continue
      }
      incr compared
      set difference [expr {$model_time - $flat_time}]
      set worst [expr {max($worst, abs($difference))}]
      if {abs($difference) > $tolerance && [incr failures] <= 20} {
        puts [format "check model: %s: %s %s: flat %.2f ps, model %.2f ps" $label $port $side $flat_time $model_time]
      }
      set key [list [port_group $port] $side]
      if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 3])} {
        dict set groups $key [list $direction $flat_time $model_time $difference]
      }
    }
  }

  # Print the largest difference in each port group
  puts ""
  puts "[string toupper $corner] model against the flat netlist, $constraints constraints, grade $grade, largest difference in each port group (ps)"
  puts "  inputs: latest and earliest arrival that meet setup and hold; outputs: clock-to-output"
  puts [format "  %-22s %-6s %-9s %9s %9s %7s" group dir figure flat model diff]
  dict for {key row} $groups {
    lassign $key group side
    lassign $row direction flat_time model_time difference
    puts [format "  %-22s %-6s %-9s %9.1f %9.1f %7.2f" $group $direction $side $flat_time $model_time $difference]
  }
  return [list $compared $skipped $worst $failures]
}

# Run each comparison, then check that every FF clock-to-output is below the SS one
try {
  set verdicts {}
  foreach check [views_setting VIEWS_MODEL_CHECKS] {
    lassign [split $check _] corner constraints check_grade
    if {[llength [split $check _]] != 3 || $corner ni $corners || $constraints ni {bare driven}} {
      error "not a comparison: $check"
    }
    lassign [compare_figures $corner $constraints $check_grade] compared skipped worst failures
    if {$failures} {
      lappend verdicts [format "FAIL: model %s %s %s, %d port figures differ from the flat netlist by more than %.1f ps or are missing" \
                          $corner $constraints $check_grade $failures $tolerance]
    } else {
      lappend verdicts [format "PASS: model %s %s %s, %d port figures within %.1f ps of the flat netlist (largest %.2f ps, %d bound or clock sides left out)" \
                          $corner $constraints $check_grade $compared $tolerance $worst $skipped]
    }
  }

  set outputs {}
  foreach corner $corners {
    set figures [read_figures $work_dir/model_wrapper_${corner}_bare_$model_grade.txt]
    dict for {port row} $figures {
      lassign $row direction late - late_kind
      if {$direction eq "output" && [is_time $late]} {
        dict set outputs $port $corner $late
      }
    }
  }
  set slower 0
  dict for {port times} $outputs {
    if {[dict size $times] != [llength $corners] || [dict get $times ff] >= [dict get $times ss]} {
      incr slower
    }
  }
  puts ""
  foreach port {lkp_rsp_valid lkp_rsp_hit fill_ready l2_req_valid reg_ack mbist_done} {
    if {[dict exists $outputs $port]} {
      set times [dict get $outputs $port]
      puts [format "check model: %-14s clock-to-output SS %6.1f ps  TT %6.1f ps  FF %6.1f ps" $port \
              [dict get $times ss] [dict get $times tt] [dict get $times ff]]
    }
  }
  if {$slower || ![dict size $outputs]} {
    lappend verdicts "FAIL: model order, $slower of [dict size $outputs] outputs are not faster in the FF model than in the SS one"
  } else {
    lappend verdicts "PASS: model order, FF clock-to-output below SS on [dict size $outputs] outputs"
  }
} on error message {
  puts "FAIL: model, the comparison could not run: $message"
  exit 1
}

# Give the verdict
puts ""
foreach line $verdicts {
  puts $line
}
if {[lsearch -glob $verdicts "FAIL:*"] >= 0} {
  exit 1
}
exit 0
