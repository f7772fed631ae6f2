# Floorplan of btbp

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Make die, core and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) \
  -site $::env(PLACE_SITE)

# Make routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# M2 has seven tracks a cell row, the last one wider, so that each cell pin meets one.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Find the macros
source [file join [file dirname [info script]] macro_names.tcl]
set banks {}
set table {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp $bank_macro_pattern $name -> bank way]} {
    dict set banks $bank $way $inst
  } elseif {$master eq "fakeram_256x64" && [regexp $table_macro_pattern $name -> way]} {
    dict set table $way $inst
  } else {
    error "macro $name ($master) matches no placement pattern"
  }
}
if {[dict size $banks] != 8 || [dict size $table] != 4} {
  error "expected 8 banks and 4 footprint ways, found [dict size $banks] and [dict size $table]"
}
dict for {bank ways} $banks {
  if {[dict size $ways] != 2} {
    error "bank $bank has [dict size $ways] ways"
  }
}

# Mirroring about x moves the M4 pins by half a track, so each macro is
# moved (inward, by less than one pitch) until its pins sit on M4 tracks.
proc on_track_y {inst orient y direction offset pitch} {
  set master [$inst getMaster]
  set pin [[$master findMTerm clk] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$orient in {MX R180}} {
    set pin_y [expr {[$master getHeight] - $pin_y}]
  }
  set miss [expr {($y + $pin_y - $offset) % $pitch}]
  if {$miss == 0} {
    return $y
  }
  if {$direction eq "down"} {
    return [expr {$y - $miss}]
  }
  return [expr {$y + $pitch - $miss}]
}

# Place two macros with their pin edges facing across the channel
proc place_pair {west east x y west_orient east_orient channel} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set east_x [expr {$x + [[$west getMaster] getWidth] + $channel}]
  foreach inst [list $west $east] orient [list $west_orient $east_orient] left [list $x $east_x] {
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {double($left) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus LOCKED
  }
}

# Place the prefetch buffer banks, four pairs a row
set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set core [$block getCoreArea]
set channel [expr {round(10.0 * $dbu)}]
set bank_master [[dict get $banks 0 0] getMaster]
set bank_width [expr {2 * [$bank_master getWidth] + $channel}]
set bank_height [$bank_master getHeight]
dict for {bank ways} $banks {
  set x [expr {[$core xMin] + ($bank % 4) * $bank_width}]
  set way0 [dict get $ways 0]
  set way1 [dict get $ways 1]
  if {$bank < 4} {
    set y [on_track_y $way0 MY [expr {[$core yMax] - $bank_height}] down \
      $m4_offset $m4_pitch]
    place_pair $way0 $way1 $x $y MY R0 $channel
  } else {
    set y [on_track_y $way0 R180 [$core yMin] up $m4_offset $m4_pitch]
    place_pair $way0 $way1 $x $y R180 MX $channel
  }
}

# Place the footprint table against the east edge, centred on the spine
set spine_low [expr {[$core yMin] + $bank_height}]
set spine_high [expr {[$core yMax] - $bank_height}]
set table_master [[dict get $table 0] getMaster]
set table_width [expr {2 * [$table_master getWidth] + $channel}]
set table_height [$table_master getHeight]
set y [expr {($spine_low + $spine_high - $table_height) / 2}]
set y [on_track_y [dict get $table 0] MY $y down $m4_offset $m4_pitch]
foreach pair {0 1} {
  set x [expr {[$core xMax] - (2 - $pair) * $table_width}]
  place_pair [dict get $table [expr {2 * $pair}]] [dict get $table [expr {2 * $pair + 1}]] \
    $x $y MY R0 $channel
}

# Block the corner keep-out
set keepout [expr {round(24.0 * $dbu)}]
set keepout_west [expr {[$core xMax] - $keepout}]
set keepout_north [expr {[$core yMin] + $keepout}]
create_blockage -region [list [expr {double($keepout_west) / $dbu}] \
  [expr {double([$core yMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] \
  [expr {double($keepout_north) / $dbu}]]
# The routing obstructions run on to the die edge, so that no wire below M5
# passes between the keep-out and the die corner either.
set die [$block getDieArea]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
  create_obstruction -layer $layer -region [list [expr {double($keepout_west) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] \
    [expr {double($keepout_north) / $dbu}]]
}

# Rows are cut around macros only, so shorten the rows that reach into the
# keep-out by hand, before the taps and rails follow them.
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  if {[$box xMax] <= $keepout_west || $bottom >= $keepout_north} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($keepout_west - $left) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $left $bottom $orient HORIZONTAL \
    $sites [$site getWidth]
}

# Cut rows and place taps
set halo $::env(MACRO_PLACE_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

# Place the pins
source [file join [file dirname [info script]] pins.tcl]
