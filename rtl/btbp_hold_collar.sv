// Macro MBIST collar with held inputs

module btbp_hold_collar
  import btbp_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             logic_rst,
  input  logic             clock_test_enable,
  input  mbist_cmd_t       mbist_cmd,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata,
  output logic             mbist_fail
);

  logic             next_active;
  logic             next_clear_fail;
  logic             next_read;
  logic             next_write;
  logic [7:0]       next_addr;
  logic             next_invert;
  logic             next_checkerboard;

  logic             active;
  logic             clear_fail;
  logic             read;
  logic             write;
  logic [7:0]       test_addr;
  logic             invert;
  logic             checkerboard;

  logic             access_we;
  logic [7:0]       access_addr;
  logic [WIDTH-1:0] access_wdata;
  logic             held_clk;
  logic             held_data_clk;
  logic             writing;
  logic             held_we;
  logic [7:0]       held_addr;
  logic [WIDTH-1:0] held_wdata;

  logic             check;
  logic             check_addr0;
  logic             check_invert;
  logic             check_checkerboard;

  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // register the command
  assign {next_active, next_clear_fail, next_read, next_write, next_addr, next_invert, next_checkerboard} = mbist_cmd;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      active <= 1'b0;
    end else begin
      active <= next_active;
    end
  end

  always_ff @(posedge clk) begin
    clear_fail <= next_clear_fail;
    read <= next_read;
    write <= next_write;
    test_addr <= next_addr;
    invert <= next_invert;
    checkerboard <= next_checkerboard;
  end

  // choose this cycle's access, MBIST or the table
  assign macro_ce = active ? (read | write) : ce;
  assign access_we = active ? write : we;
  assign access_addr = active ? test_addr : addr;
  assign access_wdata = active ? WIDTH'(mbist_pattern(test_addr, invert, checkerboard)) : wdata;

  // Keep the last access on the pins. The table drives its inputs straight from its request
  // slots, which change in cycles without an access.
  btbp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (clock_test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= access_we;
    held_addr <= access_addr;
  end

  // keep the write data of the last write
  assign writing = macro_ce && access_we;

  btbp_clock_gate u_held_data_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (clock_test_enable),
    .gated_clk   (held_data_clk)
  );

  always_ff @(posedge held_data_clk) begin
    held_wdata <= access_wdata;
  end

  assign macro_we = macro_ce ? access_we : held_we;
  assign macro_addr = macro_ce ? access_addr : held_addr;
  assign macro_wdata = writing ? access_wdata : held_wdata;

  // compare the read data in the cycle after the read edge
  always_ff @(posedge clk) begin
    check <= active & read;
    check_addr0 <= test_addr[0];
    check_invert <= invert;
    check_checkerboard <= checkerboard;
  end

  assign expected = WIDTH'(mbist_pattern({7'd0, check_addr0}, check_invert, check_checkerboard));
  assign mismatch = |(macro_rdata ^ expected);

  // hold a fail until cleared
  always_ff @(posedge clk) begin
    if (logic_rst || (active && clear_fail)) begin
      mbist_fail <= 1'b0;
    end else if (check && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
