# Scan flop swap

# Find the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap every flop for its scan twin
# The twin keeps the name, place and nets of the flop. SDFH has only QN and
# stores the inverse of its data like DFFHQN, so the function is unchanged.
# Each chain then inverts once per flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z0-9]*x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
    continue
  }
  if {![dict exists $scan_map $kind]} {
    error "scan swap: $master of [$inst getName] has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_map $kind]$suffix]
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped for scan flops"
