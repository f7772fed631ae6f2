# Comrie-BTBP flow settings

# Files
set design btbp
set build_dir build/btbp
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
if {![info exists ::env(PLATFORM_DIR)]} {
  error "setup: PLATFORM_DIR is not set; run the flow through make"
}
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_names {fakeram_256x128 fakeram_256x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/ $name .lef }]
set sdc_file constraints/btbp_func.sdc
file mkdir $build_dir/reports

# Libraries at SS for setup, FF for hold and TT for power
# The register libraries are run-time copies in the build folder, written by
# scripts/liberty_copies.py, so that clock gates with a held enable keep their
# clock arc as at sign-off.
set liberty_dir $build_dir/liberty
set corner_libs(slow) {}
set corner_libs(fast) {}
set corner_libs(typ) {}
foreach corner {slow fast typ} tag {SS FF TT} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
      lappend corner_libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
    lappend corner_libs($corner) $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach name $macro_names {
    lappend corner_libs($corner) $platform_dir/lib/NLDM/$name.lib
  }
}
set corner_tags {slow SS fast FF typ TT}

# Floorplan and power grid
# The outline is 1.4 to 1 and holds the 54% utilization of the specification.
set floorplan_defaults {
  DIE_AREA {0 0 294.3 212.22}
  CORE_AREA {2.16 2.16 292.14 210.06}
  PLACE_SITE asap7sc7p5t
  TAP_CELL_NAME TAPCELL_ASAP7_75t_R
  MACRO_PLACE_HALO {1.0 1.0}
}
dict for {name value} $floorplan_defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set floorplan_script flow/btbp/floorplan.tcl

# Outline frozen at RTL freeze
# Placement read 54.8% on this outline, so the floorplan check now fails a
# utilization more than one point away from 54%.
set outline_frozen 1
set pdn_script flow/btbp/pdn.tcl
if {[info exists ::env(FLOORPLAN_SCRIPT)]} {
  set floorplan_script $::env(FLOORPLAN_SCRIPT)
  set pdn_script $::env(PDN_SCRIPT)
}

# Scan
set scan_chains 16
set scan_balance 0.05
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 24

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DHL* DLL*}

# Spare cells
# Each cluster holds these kinds and counts, inputs tied low by the row's tie
# cell and outputs left open. The grid pitch and the kinds are derived in the
# specification's Spare cells section.
set spare_pitch 30.0
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clock clk
set spare_kinds {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  hold HB1xp67_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_L 2
  nor NOR2x1_ASAP7_75t_L 2
  and AND2x2_ASAP7_75t_L 4
  or OR2x2_ASAP7_75t_L 2
  aoi AOI21x1_ASAP7_75t_L 1
  oai OAI21x1_ASAP7_75t_L 1
  aoi22_ AOI22x1_ASAP7_75t_L 1
  oai22_ OAI22x1_ASAP7_75t_L 1
  xor XOR2x1_ASAP7_75t_L 1
  flop DFFHQNx1_ASAP7_75t_L 2
}

# ECO routing
# The changed nets of a metal-only ECO are routed to this rule's spacing.
set eco_route_rule CTS_NDR_0

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
# Macro clock pins are asked to arrive 160 ps ahead of the tree at SS, which
# gives the specification's lead of 70 to 110 ps at FF.
set macro_clock_latency 160
# A macro's clock gate drives only the macro's 25 fF clock pin beside it, so
# the gate is a strong one.
set macro_gate_master ICGx4_ASAP7_75t_L

# Threshold assignment on the routed block
# Endpoints below the margin at SS get their worst path in SLVT. The margin
# covers the load of hold cells added later. Rounds end when the worst
# setup slack gains less than the minimum gain.
set vt_setup_margin 10.0
set vt_hold_window 20.0
set vt_rounds 6
set vt_min_gain 0.5

# Hold repair on the routed block
# Repair may use the kit's hold buffers there, which the placement and
# tree stages never use.
set hold_cells [lmap size {1 2 3 4} { string cat */HB $size xp67_ASAP7_75t_R }]
set hold_need_margin 5.0
set hold_trim_margin 14.0
set hold_merge_margin 10.0

# Routing and finishing
# Each threshold's rows need its own fill, so every flavour is listed.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Extraction and final timing
# The extracted wires come from OpenROAD's extractor with the sign-off's
# settings, because the router's own extraction read clock nets up to 6 ps
# faster. The LEF has no via resistance, so each cut layer gets the
# platform's value in ohms.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The final timing runs in OpenROAD too, one mode and corner a session,
# because the router's timer took other reference pins for the port budgets
# and read gates with joined inputs slower. Each session keeps the worst
# endpoints of each path group.
set timing_endpoints 1000
