# Corners of the timing views

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set views_dir $build_dir/views
set work_dir $views_dir/timing
set corner_of {ss slow tt typical ff fast}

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

# Read a setting that the make target passes
proc views_setting {name {choices {}}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  set value $::env($name)
  if {[llength $choices] && $value ni $choices} {
    error "$name is $value, not one of $choices"
  }
  return $value
}

# Name the standalone constraints of a grade and mode
# The 1.125 GHz grade keeps the names that the views had before the second
# grade, and the other grades carry their name.
proc standalone_sdc {grade mode} {
  global views_dir
  if {$grade eq "1g125"} {
    return $views_dir/constraints/btbp_$mode.sdc
  }
  return $views_dir/constraints/btbp_${grade}_$mode.sdc
}

# Check that a file is there before a step reads it
proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty: $path"
  }
  return $path
}

# Read the Liberty files of one corner, nothing else
proc read_corner_libraries {tag} {
  global corner_of corner_libs
  foreach lib $corner_libs([dict get $corner_of $tag]) {
    read_liberty [need_file $lib]
  }
}

# Load the routed netlist with its extracted parasitics
proc read_routed_netlist {} {
  global build_dir design
  read_verilog [need_file $build_dir/final.v]
  link_design $design
  read_spef [need_file $build_dir/final.spef]
}
