# Stage checks

# Write the constraint, macro and supply checks of a stage
# Each failure is a line that begins with FAIL in the report.
proc check_stage {name} {
  global build_dir
  set block [ord::get_db_block]
  set failures {}

  # Find endpoints without a clock or a bound
  # The timer lists endpoints that only a set_max_delay reaches, so each one
  # is timed again and counts only if no path to it has a slack.
  sta::with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
  set listed 0
  set open_ends {}
  foreach line [split $setup_text "\n"] {
    if {[string match "Warning: There are * unconstrained endpoints." [string trim $line]]} {
      set listed 1
      continue
    }
    if {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
      sta::with_output_to_variable path_text { report_checks -to [get_pins $pin] -format end }
      if {![regexp {\(MET\)|\(VIOLATED\)} $path_text]} {
        lappend open_ends $pin
      }
    } elseif {$listed} {
      set listed 0
    }
  }
  foreach pin $open_ends {
    lappend failures "FAIL unconstrained endpoint $pin"
  }

  # Check the macros: placed, fixed, inside the core, apart, upright rows
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "FAIL macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "FAIL macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend failures "FAIL macro [$inst getName] is turned ([$inst getOrient])"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "FAIL macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  # Check that every supply pin has a net
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 20} {
          lappend failures "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$floating > 20} {
    lappend failures "FAIL [expr {$floating - 20}] more supply pins are unconnected"
  }

  set report [open $build_dir/reports/$name.checks.rpt w]
  puts $report "[llength $macros] macros, [llength $open_ends] unconstrained endpoints, $floating unconnected supply pins"
  foreach line $failures {
    puts $report $line
  }
  close $report
  puts "$name checks: [llength $macros] macros, [llength $failures] failures"
  foreach line [lrange $failures 0 9] {
    puts "  $line"
  }
}
