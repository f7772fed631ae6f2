# Layout views of btbp

source flow/btbp/setup.tcl
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

# Read the finished block
read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the abstract
set lef_file $views_dir/btbp.lef
write_abstract_lef $lef_file
puts "views: wrote $lef_file"

# Append the block's obstructions to the abstract
# The abstract writer merges the floorplan's obstructions into the grown
# shapes of the wires around them and drops the cut layers, so the keep-out
# cannot be told from the wiring there. Each obstruction is added again as a
# rectangle of its own, on its own layer.
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set added {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lappend added "    LAYER $layer ;"
  lappend added "     RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
  puts "views: obstruction on $layer from ([microns [$box xMin]], [microns [$box yMin]])\
    to ([microns [$box xMax]], [microns [$box yMax]]) um"
}

set channel [open $lef_file]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obs_start >= 0} {
  set obs_end [lsearch -start $obs_start -regexp $lines {^\s*END\s*$}]
  if {$obs_end < 0} {
    error "views: the OBS section of $lef_file has no end"
  }
  set lines [linsert $lines $obs_end {*}$added]
} else {
  set macro_end [lsearch -exact $lines "END [$block getName]"]
  if {$macro_end < 0} {
    error "views: $lef_file has no end of the macro [$block getName]"
  }
  set lines [linsert $lines $macro_end "  OBS" {*}$added "  END"]
}
set channel [open $lef_file w]
puts $channel [join $lines "\n"]
close $channel
puts "views: added [expr {[llength $added] / 2}] obstructions to $lef_file"

# Find the edge of every pin shape
set rows {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edges {}
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      }
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      }
      if {[$box yMin] <= [$die yMin]} {
        lappend edges south
      }
      if {$supply} {
        set edge supply
      } elseif {[llength $edges] == 1} {
        set edge [lindex $edges 0]
      } else {
        error "views: pin [$bterm getName] touches [llength $edges] die edges"
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}

# Write the pin order
# West and east run from bottom to top, north, south and the supply straps
# from left to right, and shapes at the same place go by name.
set order_file $views_dir/btbp_pins.txt
set channel [open $order_file w]
puts $channel "# btbp pin order: west and east from bottom to top, north, south and supply from left to right"
puts $channel "# along is the centre of the shape along its edge, the box is in um from the die's lower left corner"
puts $channel [format "%-6s %5s %-26s %-6s %-5s %10s %9s %9s %9s %9s" \
  edge order pin dir layer along x_low y_low x_high y_high]
foreach edge {west north east south supply} {
  set shapes [lsearch -all -inline -index 0 $rows $edge]
  set shapes [lsort -real -index 1 [lsort -index 2 $shapes]]
  set order 0
  foreach shape $shapes {
    lassign $shape edge along name direction layer x_low y_low x_high y_high
    puts $channel [format "%-6s %5d %-26s %-6s %-5s %10.4f %9s %9s %9s %9s" \
      $edge [incr order] $name $direction $layer $along $x_low $y_low $x_high $y_high]
  }
  if {$order} {
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 4 }]]
    puts [format "views: %-6s %3d shapes on %s, along from %.3f to %.3f um" $edge $order \
      [join $layers ", "] [lindex $shapes 0 1] [lindex $shapes end 1]]
  }
}
close $channel
puts "views: wrote $order_file, [llength $rows] shapes of [llength [$block getBTerms]] pins"
