# Hand-off views of btbp

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
set views_dir $build_dir/views
set step $::env(VIEWS_STEP)
set corner_tags {slow ss typical tt fast ff}

# Add the typical libraries
set corner_libs(typical) {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend corner_libs(typical) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
foreach name $macro_names {
  lappend corner_libs(typical) $platform_dir/lib/NLDM/$name.lib
}

# Write the timing model of one corner
# Each corner has a session of its own, because with several corners loaded
# the model takes the slow clock-to-output for every corner. The constraints
# are the func mode's without the driving cell, which the model would
# otherwise count into every arc.
if {[dict exists $corner_tags $step]} {
  set tag [dict get $corner_tags $step]
  read_platform $step
  read_db $build_dir/final.odb
  read_spef $build_dir/final.spef
  read_sdc $views_dir/model/btbp_func.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name btbp_$tag -cell_name btbp $views_dir/btbp_$tag.lib
  puts "views: wrote $views_dir/btbp_$tag.lib"
  exit
}

# Write the abstract
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef $views_dir/btbp.lef
puts "views: wrote $views_dir/btbp.lef"

# Copy the netlist, parasitics, stream, chain report and constraints
# The flow extracts one SPEF, so every corner uses the same file.
file copy -force $build_dir/final.v $views_dir/btbp.v
file copy -force $build_dir/final.spef $views_dir/btbp.spef
file copy -force $build_dir/final.gds $views_dir/btbp.gds
file copy -force $build_dir/reports/scan_chains.txt $views_dir/btbp_scan_chains.txt
file mkdir $views_dir/constraints
foreach sdc [glob constraints/btbp*.sdc] {
  file copy -force $sdc $views_dir/constraints/
}
puts "views: copied btbp.v, btbp.spef, btbp.gds, btbp_scan_chains.txt and constraints/"

# Write the pin table
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMax] >= [$die yMax] && [$box yMin] > [$die yMin]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin] && [$box yMax] < [$die yMax]} {
        set edge south
      } else {
        set edge strap
      }
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                      [[$box getTechLayer] getName] $x $y]
    }
  }
}
set table [open $views_dir/btbp_pins.txt w]
puts $table [format "%-24s %-6s %-6s %-5s %9s %9s" name dir edge layer x_um y_um]
foreach row [lsort -index 0 -dictionary $rows] {
  puts $table [format "%-24s %-6s %-6s %-5s %9.3f %9.3f" {*}$row]
}
close $table
set edge_counts {}
foreach row $rows {
  dict incr edge_counts [lindex $row 2]
}
puts "views: wrote $views_dir/btbp_pins.txt, [llength $rows] shapes, $edge_counts"

# Check the abstract against the layout
set lef [open $views_dir/btbp.lef]
set lef_text [read $lef]
close $lef
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> lef_width lef_height
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set lef_pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} $lef_text]]
set lef_pins [lmap pin $lef_pins { lindex $pin 1 }]
set def_pins [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
puts "views: LEF size $lef_width x $lef_height um, die $die_width x $die_height um"
puts "views: LEF pins [llength $lef_pins], layout pins [llength $def_pins]"
set failed 0
if {abs($lef_width - $die_width) > 0.001 || abs($lef_height - $die_height) > 0.001} {
  puts "views: FAIL, the LEF size differs from the die"
  set failed 1
}
if {$lef_pins ne $def_pins} {
  puts "views: FAIL, the LEF pins differ from the layout's"
  set failed 1
}

# Read the clock-to-output arcs of a model
# The model keeps early times in the groups with an sdf_cond, so only the
# others are read. Each output's arc from its clock is taken as the larger of
# the first rise and fall values, at the smallest clock slew and load.
proc clock_to_output {file} {
  set channel [open $file]
  set arcs {}
  set pin ""
  set group ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set output 0
    } elseif {[regexp {^\s*direction : output} $line]} {
      set output 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set group {}
    } elseif {[regexp {^\s*(related_pin|timing_type|sdf_cond) : "?([^";]+)} $line -> key value]} {
      dict set group $key $value
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
      gets $channel line
      if {$output && [dict get $group timing_type] eq "rising_edge" && ![dict exists $group sdf_cond]
          && [regexp {values\("([-0-9.e+]+)} $line -> value]} {
        set worst [expr {[dict exists $arcs $pin] ? max([dict get $arcs $pin], $value) : $value}]
        dict set arcs $pin $worst
      }
    }
  }
  close $channel
  return $arcs
}

# Compare the fast model's clock-to-output with the slow one's
set slow_arcs [clock_to_output $views_dir/btbp_ss.lib]
set typical_arcs [clock_to_output $views_dir/btbp_tt.lib]
set fast_arcs [clock_to_output $views_dir/btbp_ff.lib]
foreach {tag arcs} [list SS $slow_arcs TT $typical_arcs FF $fast_arcs] {
  set values [dict values $arcs]
  if {![llength $values]} {
    puts "views: FAIL, no clock-to-output arc in the $tag model"
    set failed 1
    continue
  }
  puts [format "views: %s clock-to-output over %d outputs, %.1f to %.1f ps" $tag [llength $values] \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set slower 0
dict for {name fast} $fast_arcs {
  if {![dict exists $slow_arcs $name] || $fast >= [dict get $slow_arcs $name]} {
    incr slower
  }
}
foreach name {lkp_rsp_valid lkp_rsp_hit fill_ready l2_req_valid reg_ack mbist_done} {
  if {[dict exists $slow_arcs $name] && [dict exists $fast_arcs $name]} {
    puts [format "views: %-14s SS %6.1f ps  FF %6.1f ps" $name [dict get $slow_arcs $name] [dict get $fast_arcs $name]]
  }
}
if {$slower || ![dict size $fast_arcs]} {
  puts "views: FAIL, $slower fast clock-to-output arcs are not below the slow ones"
  set failed 1
} else {
  puts "views: every fast clock-to-output arc is below the slow one"
}

if {$failed} {
  error "views: checks failed"
}
puts "views: checks passed, LEF size and pins match the layout and FF arcs are below SS"
