# Synthesis of the block

# Read the settings from the command words
# Words are key=value pairs (top, out, sdc, slots, threads, clock_gating)
# followed by the source files.
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set setting($key) $value
  } else {
    lappend sources $word
  }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# Read the SS libraries in three thresholds, the macros last
if {![info exists ::env(PLATFORM_DIR)]} {
  error "synthesis: PLATFORM_DIR is not set; run it through make"
}
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Bar cells the router and scan cannot take
# DFFHQx4 has no scan twin, and flops and latches stay in LVT. The clock gates
# stay usable where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks where it pays, with the cell that the RTL instantiates
if {$setting(clock_gating)} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# Keep the reset synchronizers apart from the logic they reset
# Merged into that logic, the bypass mux lets rst_n reach it through gates
# that test_mode = 0 does not shut, and the crossing check then finds the raw
# reset beyond its synchronizer.
set_keep_hierarchy -ports btbp_reset_sync

# Read the design and its constraints
read_rtl -top $setting(top) -parameter SLOTS=$setting(slots) $sources
read_sdc -read_dir /opt/signoff $setting(sdc)

# Synthesize with stages kept for equivalence
synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat $out/synth.v
