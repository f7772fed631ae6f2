# Extraction of the routed wires

source flow/btbp/setup.tcl

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer its resistance
foreach {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the one model of the rules
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
