# Spare cells

# Clusters stand at a third and two thirds of the height of each macro
# pair's channel and at the points of a square grid over the rest of the
# core. A grid point counts
# only where rows run through it and through the row above, which keeps
# clusters out of the macros, their halos and the corner keep-out, and a
# grid point next to a channel cluster is left out.
set spare_clusters {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
source flow/btbp/macro_names.tcl

# Find the row that holds a point
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

# Collect the channel centres of the bank and table pairs
set pairs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $bank_macro_pattern $name -> bank way]} {
    dict lappend pairs bank$bank [$inst getBBox]
  } elseif {[regexp $table_macro_pattern $name -> way]} {
    dict lappend pairs table[expr {$way / 2}] [$inst getBBox]
  }
}
dict for {pair boxes} $pairs {
  lassign $boxes first second
  if {[$first xMin] > [$second xMin]} {
    lassign [list $second $first] first second
  }
  set x [expr {([$first xMax] + [$second xMin]) / 2}]
  set height [expr {[$first yMax] - [$first yMin]}]
  foreach part {a b} third {1 2} {
    lappend spare_clusters [list $pair$part $x [expr {[$first yMin] + $third * $height / 3}]]
  }
}

# Add the grid points
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  set line 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set near 0
    foreach cluster $spare_clusters {
      lassign $cluster name cx cy
      if {abs($cx - $x) < $pitch / 2 && abs($cy - $y) < $pitch / 2} {
        set near 1
      }
    }
    if {!$near && [row_at $x $y] ne "" && [row_at $x [expr {$y + $row_height}]] ne ""} {
      lappend spare_clusters [list x${column}y${line} $x $y]
    }
    incr line
  }
  incr column
}

# Collect what a spare may not overlap
# Taps, port buffers and macro clock gates are fixed or firm by now. Other
# cells are still movable, and detailed placement moves them off the spares.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}

# Find the first free place for a cell in a row at or right of x
proc free_x {row x width} {
  global obstacles
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {max($x, [$box xMin])}]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach obstacle $obstacles {
      if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin] &&
          [$obstacle xMin] < $x + $width && [$obstacle xMax] > $x} {
        set x [expr {[$box xMin] + (([$obstacle xMax] - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# Place a spare cell fixed at x in a row
proc place_spare {name master row x} {
  global block obstacles
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend obstacles [$inst getBBox]
  return $inst
}

# Build the clusters
# Each cluster fills two rows from the left of its point, each row with its
# own tie cell, whose net holds every input of that row's spares low. The
# gates are marked dont_touch so that no repair sizes or removes them. The
# flops are left free, because the tree builder stops at a dont_touch sink,
# and their clock pins join the core clock, so that the tree reaches them.
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set clock_net [$block findNet $spare_clock]
if {$clock_net eq "NULL"} {
  error "spares: no net $spare_clock"
}
set kinds {}
foreach {kind master count} $spare_kinds {
  for {set index 0} {$index < $count} {incr index} {
    lappend kinds [list $kind$index [$db findMaster $master]]
  }
}
set total_width 0
foreach kind $kinds {
  incr total_width [[lindex $kind 1] getWidth]
}
set spare_area 0
set placed_clusters 0
foreach cluster $spare_clusters {
  lassign $cluster name cx cy
  set rows [list [row_at $cx $cy] [row_at $cx [expr {$cy + $row_height}]]]
  if {[lindex $rows 0] eq "" || [lindex $rows 1] eq ""} {
    error "spares: cluster $name has no two rows at ([expr {double($cx) / $dbu}], [expr {double($cy) / $dbu}])"
  }
  set start [expr {$cx - $total_width / 4}]
  set part 0
  set filled 0
  set row [lindex $rows 0]
  set x [free_x $row $start [$tie_master getWidth]]
  set tie_net ""
  set untouched {}
  foreach kind $kinds {
    lassign $kind kind master
    if {$tie_net eq "" || ($part == 0 && $filled >= $total_width / 2)} {
      if {$tie_net ne ""} {
        set part 1
        set row [lindex $rows 1]
        set x [free_x $row $start [$tie_master getWidth]]
      }
      if {$x < 0} {
        error "spares: no room for cluster $name"
      }
      set tie [place_spare spare_${name}_tie$part $tie_master $row $x]
      set tie_net [odb::dbNet_create $block spare_${name}_low$part]
      [$tie findITerm L] connect $tie_net
      lappend untouched $tie $tie_net
      set x [expr {$x + [$tie_master getWidth]}]
      set spare_area [expr {$spare_area + [$tie_master getWidth] * [$tie_master getHeight]}]
    }
    set x [free_x $row $x [$master getWidth]]
    if {$x < 0} {
      error "spares: no room for cluster $name"
    }
    set inst [place_spare spare_${name}_$kind $master $row $x]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {![string match DFF* [$master getName]]} {
      lappend untouched $inst
    }
    set x [expr {$x + [$master getWidth]}]
    incr filled [$master getWidth]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
  }
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  incr placed_clusters
  puts [format "spares: cluster %s at (%.1f, %.1f)" $name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}

# Report the spares against the standard-cell area
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "spares: %d clusters of %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" \
  $placed_clusters [expr {[llength $kinds] + 2}] [expr {double($spare_area) / $dbu / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}] [expr {double($cell_area) / $dbu / $dbu}]]
