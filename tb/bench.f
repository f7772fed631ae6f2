rtl/btbp_pkg.sv
rtl/btbp_sync.sv
rtl/btbp_reset_sync.sv
rtl/btbp_clock_gate.sv
rtl/btbp_fill_buffer.sv
rtl/btbp_slot_decode.sv
rtl/btbp_predecode.sv
rtl/btbp_compactor.sv
rtl/btbp_install_queue.sv
rtl/btbp_install_path.sv
rtl/btbp_collar.sv
rtl/btbp_sram_256x128.sv
rtl/btbp_sram_256x64.sv
rtl/btbp_bank.sv
rtl/btbp_lookup.sv
rtl/btbp_buffer.sv
rtl/btbp_tracker.sv
rtl/btbp_region_table.sv
rtl/btbp_replay.sv
rtl/btbp_l2_queue.sv
rtl/btbp_footprint.sv
rtl/btbp_mbist.sv
rtl/btbp_reg_port.sv
rtl/btbp_registers.sv
rtl/btbp_register_block.sv
rtl/btbp.sv
tb/macros/fakeram_256x128.v
tb/macros/fakeram_256x64.v
${PLATFORM_DIR}/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/btbp_model.sv
tb/btbp_tb.sv
