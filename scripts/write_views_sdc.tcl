# Standalone constraints of the hand-off views

source scripts/views_corner.tcl
set step [views_setting VIEWS_STEP {resolve compose}]
set grade [views_setting BTBP_GRADE]
set modes {func shift mbist}
set corners {ss tt ff}
file mkdir $work_dir

# Resolve one mode at one corner
# The committed constraints are read as the flow reads them, at the grade
# that BTBP_GRADE gives this session, and the sign-off's at_mean_arrival
# picks each clock's reference register. The timer then writes them out with
# every variable and procedure resolved, and the reference registers' clock
# arrivals are kept beside them.
if {$step eq "resolve"} {
  set mode [views_setting VIEWS_MODE $modes]
  set corner [views_setting VIEWS_CORNER $corners]
  set prefix $work_dir/resolved_${grade}_${mode}_$corner
  set ::clock_tree_built 1
  read_platform [dict get $corner_of $corner]
  read_db [need_file $build_dir/final.odb]
  read_spef [need_file $build_dir/final.spef]
  read_sdc [need_file constraints/btbp_$mode.sdc]
  set_propagated_clock [all_clocks]
  puts [format "%s %s at %s: clk period %.1f ps" $mode $corner $grade [get_property [get_clocks clk] period]]
  write_sdc -digits 4 $prefix.sdc

  # Read the arrival of each reference register's clock
  set channel [open $prefix.sdc]
  set text [read $channel]
  close $channel
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set table [open $prefix.arrival w]
  foreach words $pins {
    regexp {\{([^\}]+)\}} $words -> name
    set pin [get_pins $name]
    sta::with_output_to_variable report [list report_arrival -digits 4 $pin]
    set found 0
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
      puts $table [list $clock $name $early $late]
      puts [format "%s %s at %s: %s at %s, early %.1f ps, late %.1f ps" $mode $corner $grade $clock $name $early $late]
      incr found
    }
    if {!$found} {
      error "no rising clock arrival at $name"
    }
  }
  close $table

  # List the ports once for the bus patterns
  set table [open $work_dir/ports.txt w]
  foreach port [get_ports *] {
    puts $table [list [get_full_name $port] [get_property $port direction]]
  }
  close $table
  puts "wrote $prefix.sdc and $prefix.arrival"
  exit
}

# Split a written SDC into whole commands
# Each command comes as a pair, on one line and as written.
proc read_commands {path} {
  set channel [open [need_file $path]]
  set commands {}
  set raw ""
  while {[gets $channel line] >= 0} {
    if {$raw eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append raw $line
    if {[string match {*\\} $line] || ![info complete $raw]} {
      append raw "\n"
      continue
    }
    set flat [string trim [regsub -all {\\\n\s*|\s+} $raw " "]]
    lappend commands [list [regsub -all { +} $flat " "] $raw]
    set raw ""
  }
  close $channel
  if {$raw ne ""} {
    error "$path ends inside a command"
  }
  if {![llength $commands]} {
    error "$path holds no command"
  }
  return $commands
}

# Take a command on one port apart
# The result is the command name, its options without the port, and the
# port, or an empty list for a command on anything else.
proc one_port_command {command} {
  if {![regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} \
          $command -> name options port]} {
    return {}
  }
  return [list $name $options $port]
}

# Turn a delay with a reference pin into one from the clock edge
# An input's late delay counts from the late arrival at the reference
# register and its early delay from the early one. An output's required time
# is taken the other way round, so its late delay counts from the early
# arrival. Anything else that touches a reference pin is refused.
proc resolve_delay {name options arrivals} {
  if {![regexp {^(\S+) (.*)$} $options -> value rest]} {
    error "no delay value in: $name $options"
  }
  if {![regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
    return [list [list $name $options]]
  }
  set rest [string trim "$before $after"]
  if {![regexp {^-clock \[get_clocks \{([^\}]+)\}\] (.*)$} $rest -> clock flags]} {
    error "no clock before the reference pin in: $name $options"
  }
  set sides {}
  foreach flag $flags {
    switch -- $flag {
      -max - -min { lappend sides [string range $flag 1 end] }
      -rise - -fall - -add_delay {}
      default { error "unexpected $flag with a reference pin in: $name $options" }
    }
  }
  if {![llength $sides]} {
    set sides {max min}
    lappend flags -max
  }
  if {![dict exists $arrivals $clock $pin]} {
    error "no arrival of $clock at $pin"
  }
  set lines {}
  foreach side $sides {
    set late [expr {($name eq "set_input_delay") == ($side eq "max")}]
    set variable "\$btbp_${clock}_[expr {$late ? "late" : "early"}]"
    set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
    set expression [format {[expr {%s %s %s}]} [expr {double($value)}] $sign $variable]
    set side_flags [lmap flag $flags { expr {$flag in {-max -min} ? "-$side" : $flag} }]
    lappend lines [list $name "-clock \[get_clocks {$clock}\] [join [lsort -unique $side_flags]] $expression"]
  }
  return $lines
}

# Write a port list with whole buses as patterns
proc port_pattern {ports buses directions} {
  foreach direction {input output} {
    if {[lsort $ports] eq [lsort [dict get $directions $direction]]} {
      return "\[all_${direction}s\]"
    }
  }
  set taken {}
  set words {}
  foreach port [lsort -dictionary $ports] {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus] && [dict exists $buses $bus]} {
      dict lappend taken $bus $port
      continue
    }
    lappend words $port
  }
  dict for {bus bits} $taken {
    if {[llength $bits] == [llength [dict get $buses $bus]]} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}$bits
    }
  }
  set text ""
  set width 0
  foreach word [lsort -dictionary $words] {
    if {$width > 80} {
      append text " \\\n   "
      set width 0
    }
    append text " $word"
    incr width [expr {[string length $word] + 1}]
  }
  return "\[get_ports {[string range $text 1 end]}\]"
}

# Compose the standalone file of one grade and mode
proc compose {grade mode path {leave_out {}}} {
  global work_dir corners
  set buses {}
  set directions {input {} output {}}
  set channel [open [need_file $work_dir/ports.txt]]
  while {[gets $channel line] >= 0} {
    lassign $line port direction
    dict lappend directions $direction $port
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
      dict lappend buses $bus $port
    }
  }
  close $channel

  # Read every corner and check that only the arrivals differ
  set table {}
  set reference_pins {}
  set body ""
  foreach corner $corners {
    set arrivals {}
    set channel [open [need_file $work_dir/resolved_${grade}_${mode}_$corner.arrival]]
    while {[gets $channel line] >= 0} {
      lassign $line clock pin early late
      if {[dict exists $table $corner $clock]} {
        error "$mode $corner: more than one reference register for $clock"
      }
      dict set arrivals $clock $pin [list $early $late]
      dict set table $corner $clock [format "%.3f %.3f" $early $late]
      dict lappend reference_pins $clock "$corner $pin"
    }
    close $channel

    set groups {}
    set lines {}
    foreach pair [read_commands $work_dir/resolved_${grade}_${mode}_$corner.sdc] {
      lassign $pair command raw
      set parts [one_port_command $command]
      if {![llength $parts]} {
        if {[string match *-reference_pin* $command]} {
          error "$grade $mode $corner: a reference pin outside a port delay: $command"
        }
        lappend lines [list text $command $raw]
        continue
      }
      lassign $parts name options port
      foreach resolved [resolve_delay $name $options $arrivals] {
        if {![dict exists $groups $resolved]} {
          lappend lines [list group $resolved]
        }
        dict lappend groups $resolved $port
      }
    }
    set text ""
    set written ""
    foreach line $lines {
      lassign $line kind payload raw
      if {$kind eq "group"} {
        lassign $payload name options
        set command "$name $options [port_pattern [dict get $groups $payload] $buses $directions]"
        append text "$command\n"
        append written "$command\n"
      } else {
        append text "$payload\n"
        append written "$raw\n"
      }
    }
    if {$body ne "" && $text ne $body} {
      error "$grade $mode: the constraints at $corner differ from those at [lindex $corners 0] in more than the clock arrivals"
    }
    set body $text
    set commands $written
  }
  if {![dict size $table]} {
    error "$grade $mode: no reference register found, so the port delays cannot be resolved"
  }

  # Write the file
  set channel [open $path w]
  puts $channel "# Comrie-BTBP $mode mode, grade $grade, standalone"
  puts $channel ""
  puts $channel "# Select the corner"
  puts $channel "# Times are in ps and loads in fF. Each port delay counts from its clock's"
  puts $channel "# arrival at the register nearest the mean arrival of the clock tree, early"
  puts $channel "# or late, as timed on the routed and extracted block at each corner. Set"
  puts $channel "# btbp_corner to ss, tt or ff before reading this file. Output paths get no"
  puts $channel "# credit for clock reconvergence pessimism against these numbers, so they"
  puts $channel "# read tighter here than in the sign-off by that credit."
  dict for {clock pins} $reference_pins {
    puts $channel "# Reference registers of $clock:"
    foreach pin $pins {
      puts $channel "#   $pin"
    }
  }
  puts $channel "set btbp_arrival {"
  dict for {corner clocks} $table {
    set words {}
    dict for {clock times} $clocks {
      lappend words "$clock {$times}"
    }
    puts $channel "  $corner {[join $words]}"
  }
  puts $channel "}"
  puts $channel "if {!\[info exists ::btbp_corner\] || !\[dict exists \$btbp_arrival \$::btbp_corner\]} {"
  puts $channel "  error \"[file tail $path]: set btbp_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] first\""
  puts $channel "}"
  foreach clock [dict keys [dict get $table [lindex $corners 0]]] {
    puts $channel "lassign \[dict get \$btbp_arrival \$::btbp_corner $clock\] btbp_${clock}_early btbp_${clock}_late"
  }

  # Label the groups of commands
  set labels {
    create_clock Clocks create_generated_clock Clocks set_clock_uncertainty Clocks set_clock_latency Clocks
    set_propagated_clock Clocks set_clock_groups Clocks set_clock_transition Clocks
    set_max_delay Exceptions set_min_delay Exceptions set_false_path Exceptions set_multicycle_path Exceptions
    set_input_delay "Port delays" set_output_delay "Port delays"
    set_load "Drive and load" set_driving_cell "Drive and load" set_input_transition "Drive and load"
    set_case_analysis "Test pins" set_timing_derate Derates
  }
  set section ""
  set skipping 0
  foreach line [split [string trimright $commands] "\n"] {
    set name [lindex [split $line] 0]
    if {[string match "    *" $line]} {
      if {!$skipping} {
        puts $channel $line
      }
      continue
    }
    set skipping [expr {$name in $leave_out}]
    if {$skipping} {
      continue
    }
    if {$name eq "current_design"} {
      puts $channel ""
      puts $channel $line
      continue
    }
    set next "Other constraints"
    if {[dict exists $labels $name]} {
      set next [dict get $labels $name]
    }
    if {$next ne $section} {
      puts $channel ""
      puts $channel "# $next"
      set section $next
    }
    puts $channel $line
  }
  close $channel
  puts "views sdc: wrote $path"
}

# Write the three modes of the grade
file mkdir $views_dir/constraints
foreach mode $modes {
  compose $grade $mode [standalone_sdc $grade $mode]
}

# Write the model's copy of func at the grade of the layout
# The copy leaves out the driving cells, so that no arc of the model counts
# a driver that the top's own netlist already has. No arc depends on the
# period, so one set of models serves every grade.
if {$grade eq [views_setting VIEWS_MODEL_GRADE]} {
  compose $grade func $work_dir/btbp_func_model.sdc set_driving_cell
}
