# Timing of the paths that ECO 2 changed, one layout, grade and corner a session

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set ::clock_tree_built 1
set corner $::env(TIMING_CORNER)
read_platform $corner
read_def $build_dir/final.def
read_spef $build_dir/final.spef
read_sdc constraints/btbp_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Report the worst slack of each group of changed paths
set side [expr {$corner eq "slow" ? "max" : "min"}]
set groups [list \
  "bank selects to payload" [list -from [get_cells {u_buffer.u_lookup.select*}] -to [get_pins {u_buffer.u_lookup.lkp_rsp_payload*/D}]] \
  "compare tags to payload" [list -from [get_cells {u_buffer.u_bank*.compare_tag*}] -to [get_pins {u_buffer.u_lookup.lkp_rsp_payload*/D}]] \
  "compare tags to hit register" [list -from [get_cells {u_buffer.u_bank*.compare_tag*}] -to [get_pins {u_buffer.u_lookup.lkp_rsp_hit*/D}]] \
  "hit register to lkp_rsp_hit" [list -from [get_cells {u_buffer.u_lookup.lkp_rsp_hit*}] -to [get_ports lkp_rsp_hit]] \
  "register block to read_data\[0\]" [list -to [get_pins {u_registers.u_registers.read_data[0]*/D}]] \
  "spare flops to any endpoint" [list -from [get_cells {spare_*}]] \
  "any start to the spare flops" [list -to [get_pins {spare_*/D}]]]
foreach {name arguments} $groups {
  set paths [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts [format "eco path: %s\t%s\t%.1f\t%s\t%s" $::env(BTBP_GRADE) $corner [get_property $path slack] $name \
      [get_full_name [get_property $path startpoint]]]
  } else {
    puts "eco path: $::env(BTBP_GRADE)\t$corner\tnone\t$name\t-"
  }
}
