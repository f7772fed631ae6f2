# Placement, scan stitch and placed timing

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
load_stage floorplan
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the buffer that a port alone connects to
proc port_buffer {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Hold a port buffer at its pin and keep the net between them
# The timing models lump the wire between a pin and its first cell into the
# pin capacitance, which slows the driver outside on a long wire. The buffer
# stays fixed until legalization, because global placement draws it toward
# its loads, and the marked net keeps the repairs from taking the buffer out
# or putting hold buffers ahead of it.
proc hold_at_pin {port buffer} {
  global dbu
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  lassign [$port getFirstPinLocation] found px py
  set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  place_inst -name [$buffer getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -status FIRM
  [$port getNet] setDoNotTouch 1
}

# Buffer the ports and hold the buffers at their pins
# Only the buffers that buffer_ports adds are taken here, because the scan
# stitch rebuilds the nets of the scan outputs after placement.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports
set port_buffers {}
foreach port [$block getBTerms] {
  set buffer [port_buffer $port]
  if {$buffer ne "" && ![dict exists $existing [$buffer getName]]} {
    hold_at_pin $port $buffer
    lappend port_buffers $buffer
  }
}
puts "place: [llength $port_buffers] port buffers held at their pins"

# Find the clock gate that drives a macro's clock pin
proc macro_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net eq "NULL"} {
    error "place: [$macro getName] has no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "place: no clock gate drives the clock pin of [$macro getName]"
}

# Hold each macro's clock gate beside the macro's clock pin
# The gate's output then stays a short branch of its own, so the macro keeps
# the lead that the tree gives the gate. The gate sits outside the macro on
# the side of its pins, in the channel of its bank, and is sized up for the
# macro's clock pin.
set macro_gates {}
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set gate [macro_gate $macro]
  $gate swapMaster $gate_master
  set master [$gate getMaster]
  set box [$macro getBBox]
  lassign [[$macro findITerm clk] getAvgXY] found px py
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set x [expr {[$box xMin] - $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  set y [expr {$py - [$master getHeight] / 2}]
  place_inst -name [$gate getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -status FIRM
  lappend macro_gates $gate
}
puts "place: [llength $macro_gates] macro clock gates held at their macros' clock pins"

# Place globally
global_placement -timing_driven -density $place_density
save_stage global

# Stitch the scan chains by location and hold their port buffers too
source flow/btbp/scan_stitch.tcl
foreach port [$block getBTerms] {
  set buffer [port_buffer $port]
  if {$buffer ne "" && $buffer ni $port_buffers} {
    hold_at_pin $port $buffer
    lappend port_buffers $buffer
  }
}
puts "place: [llength $port_buffers] port buffers held at their pins after the scan stitch"

# Check constraints, macros and supplies
global_connect
check_stage global

# Repair slew, load, fanout and setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# Add the spare cells, fixed ahead of legalization
source flow/btbp/spares.tcl

# Legalize, then fix the port buffers and macro gates where they stand
# Annealing and the later repairs would draw them toward their loads again.
# A buffer that grew in place could overlap a fixed neighbour, so their sizes
# are kept from here on too.
foreach cell [concat $port_buffers $macro_gates] {
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach cell [concat $port_buffers $macro_gates] {
  $cell setPlacementStatus FIRM
}
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
improve_placement
global_connect
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_stage place
save_stage place
