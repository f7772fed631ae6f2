# Layout picture

source flow/btbp/setup.tcl

# Read the design of the stage asked for
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Draw cells and macros, and signal wires once routed
if {$stage eq "place"} {
  save_image -resolution 0.25 -display_option {Layers/* false} $build_dir/reports/$stage.png
} else {
  save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} $build_dir/reports/$stage.png
}
puts "picture: $build_dir/reports/$stage.png"
