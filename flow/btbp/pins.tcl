# Pin placement of btbp

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# List the bits of a port in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[string first "$name\[" $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spread pins evenly over a span of one edge, alternating two layers
# Each pin lands on the nearest free track of its layer at the die edge.
proc place_edge {edge ports low high layers max_pitch} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  set count [llength $names]
  set pitch [expr {min(double($high - $low) / $count, $max_pitch * $dbu)}]
  set first [expr {($low + $high - $pitch * ($count - 1)) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {($first + $index * $pitch) / $dbu}]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge at [format %.3f [expr {$pitch / $dbu}]] um"
  return $names
}

# Measure the macro rows, the footprint table and the keep-out
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_east [$core xMin]
set spine_low [$core yMin]
set spine_high [$core yMax]
set table_low [$core yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set bank_east [expr {max($bank_east, [$box xMax])}]
    if {[$box yMin] > $middle} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  } elseif {$master eq "fakeram_256x64"} {
    set table_low [expr {min($table_low, [$box yMin])}]
  }
}
set keepout_west [$core xMax]
set keepout_north [$core yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$core xMax] && [$box yMin] == [$core yMin]} {
    set keepout_west [$box xMin]
    set keepout_north [$box yMax]
  }
}

# Keep pins 2 um clear of macro rows and the keep-out, so that each pin has
# room to turn into the core. Snapping to tracks is reported for every pin,
# so that message is held back here.
set clearance [expr {round(2.0 * $dbu)}]
set placed {}
suppress_message PPL 70

# Place the fill line on the north edge, over the east region
lappend placed {*}[place_edge north {fill_valid fill_ready fill_way fill_addr fill_data} \
  [expr {$bank_east + $clearance}] [expr {[$core xMax] - $clearance}] {M5 M7} 0.4]

# Place the lookup port, fetched stream and clock on the west edge, in the spine
lappend placed {*}[place_edge west {fetched_addr fetched_valid \
  lkp_rsp_br1_target lkp_rsp_br1_offset lkp_rsp_br1_type \
  lkp_rsp_br0_target lkp_rsp_br0_offset lkp_rsp_br0_type \
  lkp_rsp_more lkp_rsp_way lkp_rsp_hit lkp_rsp_valid clk lkp_addr lkp_valid} \
  [expr {$spine_low + $clearance}] [expr {$spine_high - $clearance}] {M4 M6} 0.4]

# Place the L2 requests on the east edge, between keep-out and footprint table
lappend placed {*}[place_edge east {l2_req_ready l2_req_addr l2_req_valid} \
  [expr {$keepout_north + $clearance}] [expr {$table_low - $clearance}] {M4 M6} 0.4]

# Place the register port, test and reset pins on the south edge, west of the keep-out
lappend placed {*}[place_edge south {reg_req reg_wr reg_addr reg_wdata reg_ack reg_rdata \
  cfg_clk cfg_rst_n rst_n mbist_en mbist_done mbist_fail test_mode scan_en scan_in scan_out} \
  [expr {$bank_east + $clearance}] [expr {$keepout_west - $clearance}] {M5 M7} 0.4]

unsuppress_message PPL 70

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge"
  }
}
