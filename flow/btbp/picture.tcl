# Layout picture

source flow/btbp/setup.tcl

# Read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/place.def

# Draw the cells and macros without wires
save_image -resolution 0.25 -display_option {Layers/* false} $build_dir/reports/place.png
puts "picture: $build_dir/reports/place.png"
