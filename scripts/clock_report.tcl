# Clock latency, skew and macro lead

source flow/btbp/setup.tcl
source flow/lib/stage.tcl

# Read the bounds and inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set layout [setting CLOCK_REPORT_DEF $build_dir/final.def]
set parasitics [setting CLOCK_REPORT_SPEF $build_dir/final.spef]
set port_share [setting CLOCK_PORT_SHARE 5]
set port_floor [setting CLOCK_PORT_FLOOR 30]
set lead_floor [setting CLOCK_LEAD_MIN 70]
set lead_ceiling [setting CLOCK_LEAD_MAX 110]
set least_floor [setting CLOCK_LEAD_LEAST 50]
set port_patterns [setting CLOCK_PORTS {fill_* lkp_* fetched_* l2_* reg_*}]
set corners {slow fast}

# Load the layout at both corners with its extracted wires
puts "clock report: reading $layout"
read_platform $corners
read_def $layout
read_sdc [setting CLOCK_REPORT_SDC $sdc_file]
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts "clock report: reading $parasitics for $corner"
  read_spef -corner $corner $parasitics
}

# Read the rising arrival of a clock pin, midway between early and late
proc arrival {pin corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc summary {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Sort the clock pins of registers and macros by clock
set macro_pins [dict create]
set register_pins [dict create]
set clock_pin_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_names} {
      dict lappend macro_pins $name $pin
    } else {
      dict lappend register_pins $name $pin
      dict set clock_pin_of [get_full_name $cell] $pin
    }
  }
}

# Find the registers on port paths
set port_registers [dict create]
set inputs {}
set outputs {}
foreach pattern $port_patterns {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
puts "clock report: [llength $inputs] inputs and [llength $outputs] outputs, [dict size $port_registers] cells on their paths"

# Measure the arrivals at each corner
set failures {}
set rows {}
foreach corner $corners {
  foreach name [dict keys $register_pins] {
    set period [get_property [get_clocks $name] period]
    set times {}
    set port_times {}
    foreach pin [dict get $register_pins $name] {
      set time [arrival $pin $corner]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend port_times $time
      }
    }
    lassign [summary $times] low mean high
    set macro_times [lmap pin [expr {[dict exists $macro_pins $name] ? [dict get $macro_pins $name] : {}}] { arrival $pin $corner }]
    set macro_text [expr {[llength $macro_times] ? [format "%6.1f %6.1f %6.1f" {*}[summary $macro_times]] : [format "%6s %6s %6s" - - -]}]

    # Check the port registers against the mean
    set bound [expr {max($port_share * $period / 100.0, $port_floor)}]
    set apart 0.0
    foreach time $port_times {
      set apart [expr {max($apart, abs($time - $mean))}]
    }
    if {$apart > $bound} {
      lappend failures "$name at $corner: a port register is [format %.1f $apart] ps from the mean, above [format %.1f $bound] ps"
    }
    lappend rows [format "%-8s %-5s %6d %6.1f %6.1f %6.1f %6.1f %5d %6.1f %6.1f %3d %s" $name $corner [llength $times] \
                    $low $mean $high [expr {$high - $low}] [llength $port_times] $apart $bound [llength $macro_times] $macro_text]
  }
}

puts ""
puts "Clock arrival at register and macro clock pins (ps, midway between early and late)"
puts [format "%-8s %-5s %6s %6s %6s %6s %6s %5s %6s %6s %3s %6s %6s %6s" clock corner regs min mean max skew ports apart bound mac min mean max]
foreach row $rows {
  puts $row
}

# Measure the macros' lead over their input registers at FF
# The lead is the mean arrival of the registers that feed a macro's inputs
# less the macro's arrival, and the specification bounds it. The earliest
# register sets the hold margin, so its lead must cover the macro's 50 ps hold.
puts ""
puts "Macro clock lead over the input registers at the fast corner (ps)"
puts [format "%-50s %5s %7s %7s %7s %7s" macro regs regmean macro lead least]
foreach name [dict keys $macro_pins] {
  foreach pin [dict get $macro_pins $name] {
    set macro [get_full_name [$pin instance]]
    set macro_inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set macro_inputs [lsearch -all -inline -not -exact $macro_inputs $pin]
    set times {}
    foreach cell [get_fanin -to $macro_inputs -startpoints_only -only_cells] {
      if {![dict exists $clock_pin_of [get_full_name $cell]]} {
        continue
      }
      set time [arrival [dict get $clock_pin_of [get_full_name $cell]] fast]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set macro_time [arrival $pin fast]
    if {![llength $times] || $macro_time eq ""} {
      lappend failures "$macro: no clocked input register or no clock arrival found"
      continue
    }
    lassign [summary $times] low mean high
    set lead [expr {$mean - $macro_time}]
    set least [expr {$low - $macro_time}]
    puts [format "%-50s %5d %7.1f %7.1f %7.1f %7.1f" $macro [llength $times] $mean $macro_time $lead $least]
    if {$lead < $lead_floor || $lead > $lead_ceiling} {
      lappend failures "$macro: leads its input registers by [format %.1f $lead] ps, outside $lead_floor to $lead_ceiling ps"
    }
    if {$least < $least_floor} {
      lappend failures "$macro: leads its earliest input register by [format %.1f $least] ps, below $least_floor ps"
    }
  }
}

# Report the slack of the macro paths that the lead moves
# The lead takes time from the paths into the macros and gives it to the
# read paths out of them, so both are shown at each corner.
set macro_cells [get_cells -filter "ref_name =~ fakeram_*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
puts ""
puts "Worst slack of the macro paths (ps)"
puts [format "%-28s %8s %8s" paths "SS setup" "FF hold"]
foreach {label from to} [list "registers to macro inputs" {} $macro_inputs "macro read to registers" $macro_outputs {}] {
  set slacks {}
  foreach {corner delay} {slow max fast min} {
    set arguments [list -path_delay $delay -scene $corner]
    if {[llength $from]} {
      lappend arguments -through $from
    } else {
      lappend arguments -to $to
    }
    set paths [find_timing_paths {*}$arguments]
    if {![llength $paths]} {
      lappend failures "$label: no timed path found at $corner"
      lappend slacks -
      continue
    }
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts [format "%-28s %8s %8s" $label {*}$slacks]
}

# Report the enable paths of the macros' clock gates
# Each gate's clock arrives ahead of the registers that drive its enable, so
# its enable check has less than a period at SS and more hold margin at FF.
# Each gate must drive its macro's clock pin alone and stand beside it.
set gate_reach [setting CLOCK_GATE_REACH 10]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_gate_enables {}
set farthest 0.0
foreach cell $macro_cells {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $cell]/clk]]
  set gate [get_cells -quiet -of_objects $clock_net -filter "ref_name =~ ICG*"]
  if {[llength $gate] != 1} {
    lappend failures "[get_full_name $cell]: no single clock gate drives its clock pin"
    continue
  }
  set loads [get_pins -quiet -of_objects $clock_net -filter "direction == input"]
  if {[llength $loads] != 1} {
    lappend failures "[get_full_name $gate]: drives [llength $loads] pins, not its macro's clock pin alone"
  }
  set gate_box [[$block findInst [get_full_name $gate]] getBBox]
  lassign [[[$block findInst [get_full_name $cell]] findITerm clk] getAvgXY] found px py
  set dx [expr {max([$gate_box xMin] - $px, $px - [$gate_box xMax], 0)}]
  set dy [expr {max([$gate_box yMin] - $py, $py - [$gate_box yMax], 0)}]
  set distance [expr {double($dx + $dy) / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $gate_reach} {
    lappend failures "[get_full_name $gate]: [format %.1f $distance] um from its macro's clock pin, above $gate_reach um"
  }
  lappend macro_gate_enables [get_pins [get_full_name $gate]/ENA]
}
puts ""
puts "Macro clock gates: [llength $macro_gate_enables] of [llength $macro_cells], the farthest [format %.1f $farthest] um from its clock pin"
puts ""
puts "Worst enable path of the macro clock gates (ps)"
puts [format "%-10s %10s %10s  %s" corner check slack path]
foreach {corner delay check} {slow max setup fast min hold} {
  if {![llength $macro_gate_enables]} {
    break
  }
  set paths [find_timing_paths -path_delay $delay -scene $corner -to $macro_gate_enables]
  if {![llength $paths]} {
    lappend failures "macro gate enables: no timed path found at $corner"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-10s %10s %10.1f  %s to %s" $corner $check $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    lappend failures "macro gate enables: $check slack [format %.1f $slack] ps at $corner"
  }
}

# Count buffers without a load
# A buffer that drives only such buffers counts too, so a dead branch is
# counted whole.
# Spare buffers drive nothing by design and are left out.
set dead [dict create]
set buffers {}
foreach cell [get_cells -quiet -filter "ref_name =~ BUF*"] {
  if {![string match spare_* [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach cell $buffers {
    set name [get_full_name $cell]
    if {[dict exists $dead $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set live 0
    if {[llength $net]} {
      set live [llength [get_ports -quiet -of_objects $net]]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![dict exists $dead [get_full_name [$load instance]]]} {
          set live 1
          break
        }
      }
    }
    if {!$live} {
      dict set dead $name 1
      set changed 1
    }
  }
}
set unloaded [dict keys $dead]
puts ""
puts "Buffers without a load: [llength $unloaded]"
if {[llength $unloaded]} {
  lappend failures "[llength $unloaded] buffers drive nothing, first [lindex $unloaded 0]"
}

# Give the verdict
puts ""
foreach failure $failures {
  puts "clock report: $failure"
}
if {[llength $failures]} {
  puts "FAIL: clock report, [llength $failures] bounds missed"
  exit 1
}
puts "PASS: clock report, port registers within ${port_share}% of the period or ${port_floor} ps of the mean, macros lead their input registers by $lead_floor to $lead_ceiling ps and their earliest by at least $least_floor ps, macro gates beside their pins with enables that meet, no buffer without a load"
exit 0
