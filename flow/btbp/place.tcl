# Placement, scan stitch and placed timing

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
load_stage floorplan
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports

# Place globally
global_placement -timing_driven -density $place_density
save_stage global

# Stitch the scan chains by location
source flow/btbp/scan_stitch.tcl

# Check constraints, macros and supplies
global_connect
check_stage global

# Repair slew, load, fanout and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
global_connect
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_stage place
save_stage place
