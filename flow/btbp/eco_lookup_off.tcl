# ECO 2: register LOOKUP_OFF in metal only

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
set base_dir $::env(ECO_BASE_DIR)
set stage $::env(ECO_STAGE)

# Find an instance or net by the name that the edit list gives
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] $name"
  }
  return $object
}

if {$stage eq "edit"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $base_dir/final.odb
  set block [ord::get_db_block]

  # Rewire the spares and the changed pins
  # Spares and their tie nets are dont_touch, so the flag is lifted for the
  # edit and set again after it.
  set touched [dict create]
  set lifted {}
  set edits [open $::env(ECO_EDITS)]
  foreach line [split [string trim [read $edits]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      net {
        odb::dbNet_create $block [lindex $fields 1]
        dict set touched [lindex $fields 1] 1
      }
      connect {
        lassign $fields op inst_name pin net_name
        set inst [find_object Inst $inst_name]
        set net [find_object Net $net_name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "eco: no pin $pin on $inst_name"
        }
        foreach object [list $inst [$iterm getNet] $net] {
          if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
          }
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          dict set touched [$old getName] 1
          $iterm disconnect
        }
        $iterm connect $net
        dict set touched $net_name 1
      }
      default {
        error "eco: unknown edit $line"
      }
    }
  }
  close $edits
  foreach object $lifted {
    $object setDoNotTouch 1
  }

  # Take the wires off every net whose pins changed
  foreach name [dict keys $touched] {
    set net [find_object Net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set list [open $build_dir/eco_nets.txt w]
  puts $list [join [lsort [dict keys $touched]] \n]
  close $list
  puts "eco: [dict size $touched] nets changed"
  write_def $build_dir/eco_edited.def

  # Hold every other wire as a special net
  # The router then sees the wires of the unchanged nets as fixed shapes and
  # routes the changed nets alone. Only this scratch copy holds them so.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as special wires"

  # Route the changed nets with double spacing
  # The router applies no end-of-line or corner rule against special wires,
  # so the changed nets keep twice the spacing to them. The rule is the clock
  # tree's, whose widths equal the defaults, and only this copy holds it.
  foreach name [dict keys $touched] {
    if {[llength [[find_object Net $name] getITerms]] > 1} {
      assign_ndr -ndr $eco_route_rule -net $name
    }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/eco_route_drc.rpt
  write_def $build_dir/eco_routed.def
} else {

  # Read the spliced layout
  read_platform slow
  read_def $build_dir/eco_spliced.def
  set block [ord::get_db_block]

  # Repair the markers left against the held wires
  # The router keeps the wires that it finds and mends only the places that
  # break a rule, which can move a few unchanged nets beside them.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_report_file $build_dir/reports/eco_repair_congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/reports/eco_repair_drc.rpt

  # Save the finished block
  global_connect
  check_placement
  write_db $build_dir/final.odb
  write_verilog $build_dir/final.v
  report_design_area > $build_dir/reports/final.area.rpt
  extract_layout final
}
