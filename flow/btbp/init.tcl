# Netlist, floorplan, power grid and scan flops

source flow/btbp/setup.tcl
source flow/lib/stage.tcl

# Read the netlist and the functional constraints
read_platform
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file

# Place macros, pins and the keep-out, then build the grid
source $floorplan_script
source $pdn_script

# Swap the flops for scan flops
source flow/btbp/scan_swap.tcl

save_stage floorplan
