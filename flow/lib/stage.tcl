# Stage helpers

# Read the technology, cells, macros and the libraries of the corners
# With one corner the libraries are read plainly, with several each gets its
# own scene.
proc read_platform {{corners slow}} {
  global tech_lef cell_lefs macro_lefs corner_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib $corner_libs($corners) {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire values and routing layers for estimates
proc set_wire_values {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database of an earlier stage with its constraints
proc load_stage {name {corners slow}} {
  global build_dir sdc_file
  read_platform $corners
  read_db $build_dir/$name.odb
  read_sdc $sdc_file
  set_wire_values
}

# Save the database, a DEF and a netlist of a stage
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
  puts "saved $build_dir/$name.odb, .def and .v"
}

# Write slack, the worst paths and the size of a stage
proc report_stage {name} {
  global build_dir
  set prefix $build_dir/reports/$name
  report_worst_slack -max -digits 1 > $prefix.wns.rpt
  report_tns -digits 1 >> $prefix.wns.rpt
  report_worst_slack -min -digits 1 >> $prefix.wns.rpt
  foreach {delay kind} {max ends min holds} {
    set table [open $prefix.$kind.rpt w]
    puts $table [format "%9s  %-60s  %s" slack startpoint endpoint]
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
      puts $table [format "%9.1f  %-60s  %s" [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $table
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $prefix.paths.rpt
  report_design_area > $prefix.area.rpt
  puts "$name: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"
  set area_file [open $prefix.area.rpt]
  puts "$name: [string trim [read $area_file]]"
  close $area_file
}

# Extract the wires of the block as it stands into a SPEF
# The DEF of the block goes to OpenROAD's extractor, whose command is in
# EXTRACT_RUN, and the SPEF is read back for each loaded corner.
proc extract_layout {name {corners {}}} {
  global build_dir
  write_def $build_dir/$name.def
  set ::env(EXTRACT_DEF) $build_dir/$name.def
  set ::env(EXTRACT_SPEF) $build_dir/$name.spef
  file delete -force $build_dir/$name.spef
  if {[catch {exec {*}$::env(EXTRACT_RUN) flow/btbp/extract.tcl >& $build_dir/logs/extract_$name.log} message]
      || ![file exists $build_dir/$name.spef]} {
    error "extraction of $name failed, see $build_dir/logs/extract_$name.log"
  }
  if {![llength $corners]} {
    read_spef $build_dir/$name.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
