// Register block

module btbp_register_block (
  input  logic                clk,
  input  logic                logic_rst,
  input  logic                clock_test_enable,
  input  logic                cfg_clk,
  input  logic                cfg_port_rst,
  input  logic                cfg_logic_rst,
  input  logic                reg_req,
  input  logic                reg_wr,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                install_en,
  output logic                footprint_en,
  output logic                replay_en,
  output logic [7:0]          wait_limit,
  output logic [5:0]          replay_min,
  output logic [3:0]          l2_gap,
  input  logic [4*btbp_pkg::EVENTS-1:0] event_count,
  input  logic                misaligned,
  input  logic                clear_done,
  input  logic                mbist_done,
  input  logic                mbist_fail,
  input  logic [4:0]          fail_macro
);

  logic request;
  logic request_synced;
  logic done;
  logic done_synced;
  logic access_write;
  logic [11:2] access_address;
  logic [7:0] access_wdata;
  logic [31:0] read_data;
  logic unused_bits;

  // Registers are at most 8 bits wide and word aligned.
  assign unused_bits = ^{reg_addr[1:0], reg_wdata[31:8]};

  // configuration clock side
  btbp_reg_port u_reg_port (
    .cfg_clk(cfg_clk),
    .cfg_port_rst(cfg_port_rst),
    .cfg_logic_rst(cfg_logic_rst),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr[11:2]),
    .reg_wdata(reg_wdata[7:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .done_synced(done_synced),
    .read_data(read_data)
  );

  // Handshake crossing. Address, write data and read data stay stable while
  // the request or done level that qualifies them is high.
  btbp_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  btbp_sync #(
    .WIDTH(1)
  ) u_sync_done (
    .clk(cfg_clk),
    .d(done),
    .q(done_synced)
  );

  // core clock side
  btbp_registers u_registers (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .request(request_synced),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .done(done),
    .read_data(read_data),
    .install_en(install_en),
    .footprint_en(footprint_en),
    .replay_en(replay_en),
    .wait_limit(wait_limit),
    .replay_min(replay_min),
    .l2_gap(l2_gap),
    .event_count(event_count),
    .misaligned(misaligned),
    .clear_done(clear_done),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .fail_macro(fail_macro)
  );

endmodule
