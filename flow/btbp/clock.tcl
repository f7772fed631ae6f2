# Clock tree

source flow/btbp/setup.tcl
source flow/lib/stage.tcl
load_stage place {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Read the rising arrival of a pin at the fast corner
proc fast_arrival {pin} {
  sta::with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Find the clock net that most of a macro's input registers share
proc register_clock_net {macro} {
  set name [$macro getName]
  set starts [get_fanin -to [get_pins [list $name/ce_in $name/we_in $name/addr_in[0]]] -startpoints_only -only_cells]
  set counts [dict create]
  foreach cell $starts {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  set best ""
  dict for {net count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $net
    }
  }
  return $best
}

# Find each macro's clock gate before the tree buffers the gated nets
set macros {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [get_cells -of_objects [get_nets -of_objects [get_pins [$inst getName]/clk]] -filter "ref_name =~ ICG*"]
    if {[llength $gate] != 1} {
      error "clock: no single clock gate drives [$inst getName]/clk"
    }
    lappend macros $inst
    lappend macro_gates [get_full_name $gate]
  }
}

# Build a first tree and read the constraints on it
# The input delays then count from the mean clock arrival as at sign-off
# while the kept tree is built. On this layout the finished block held 1,365
# hold cells with the first tree and 2,277 without it (the run record Hold
# buffers).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ask the macros to arrive ahead of their bank registers
# A macro takes its address and data from bank registers and holds them for
# 50 ps, so it is clocked ahead of them, which also lends the read cycle
# that time. The tree builder makes the lead from the macros' pin latency,
# through each macro's own clock gate, within the tree and without loading
# its upper nets.
foreach macro $macros {
  set_clock_latency [expr {-$macro_clock_latency}] [get_pins [$macro getName]/clk]
}

# Build the kept trees of clk and cfg_clk with that latency as skew
source $::env(CLOCK_SKEW_HOOK)
build_clock_tree_with_skew $cts_buffers $cts_root_buffer
set_propagated_clock [all_clocks]

# Drive each macro's clock pin from its gate alone
# The tree builder buffers the gated nets too, which would put a buffer and
# its wire between the gate and the macro; the buffers left unloaded go below.
foreach macro $macros gate $macro_gates {
  set gate_net [[[$block findInst $gate] findITerm GCLK] getNet]
  set clock_pin [$macro findITerm clk]
  if {[$clock_pin getNet] ne $gate_net} {
    $clock_pin disconnect
    $clock_pin connect $gate_net
  }
}
estimate_parasitics -placement

# Report the macro lead over the registers that feed each macro
set report [open $build_dir/reports/macro_clock.txt w]
puts $report [format "%-50s %8s %8s %6s" macro registers macro lead]
foreach inst $macros {
  set leaf [register_clock_net $inst]
  set leaf_arrival [fast_arrival [get_pins -of_objects [get_nets $leaf] -filter "direction == output"]]
  set macro_arrival [fast_arrival [get_pins [$inst getName]/clk]]
  puts $report [format "%-50s %8.1f %8.1f %6.1f" [$inst getName] $leaf_arrival $macro_arrival [expr {$leaf_arrival - $macro_arrival}]]
}
close $report

# Read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again by clock leaf
# The chains stitched by location at placement hang neighbours on different
# leaves, so most of their hops would need hold buffers.
source flow/btbp/scan_restitch.tcl
estimate_parasitics -placement

# Remove clock buffers left without a load
# Moving sinks between leaves can leave a buffer, or a branch of them, that
# drives nothing. Each round removes the buffers whose output has no load.
# Spare buffers are dont_touch and stay.
set removed 0
while {1} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend unloaded $inst $net
    }
  }
  if {![llength $unloaded]} {
    break
  }
  foreach {inst net} $unloaded {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "clock: $removed buffers without a load removed"

# Repair slew and load of the new scan nets and setup, and legalize
# Hold is repaired once the block is routed, on extracted wires.
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
