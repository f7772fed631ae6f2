// Macro MBIST collar and input registers

module btbp_collar
  import btbp_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             logic_rst,
  input  logic             clock_test_enable,
  input  mbist_cmd_t       mbist_cmd,
  input  logic             next_ce,
  input  logic             next_we,
  input  logic [7:0]       next_addr,
  input  logic [WIDTH-1:0] next_wdata,
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata,
  output logic             mbist_fail
);

  logic             access;
  logic             access_we;
  logic [7:0]       access_addr;
  logic [WIDTH-1:0] access_wdata;
  logic             address_clk;
  logic             data_clk;
  logic             we_n;
  logic [7:0]       addr_n;
  logic [WIDTH-1:0] wdata_n;

  logic             active;
  logic             clear_fail;
  logic             read;
  logic             read_addr0;
  logic             invert;
  logic             checkerboard;

  logic             check;
  logic             check_addr0;
  logic             check_invert;
  logic             check_checkerboard;

  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // choose the next access, MBIST or the bank
  assign access = !logic_rst && (mbist_cmd.active ? (mbist_cmd.read || mbist_cmd.write) : next_ce);
  assign access_we = mbist_cmd.active ? mbist_cmd.write : next_we;
  assign access_addr = mbist_cmd.active ? mbist_cmd.addr : next_addr;
  assign access_wdata = mbist_cmd.active ? WIDTH'(mbist_pattern(mbist_cmd.addr, mbist_cmd.invert, mbist_cmd.checkerboard))
                                         : next_wdata;

  // register the enable in every cycle
  always_ff @(posedge clk) begin
    macro_ce <= access;
  end

  // Load address and write enable only for an access, and write data only for a write, so
  // the macro pins keep their values in every other cycle. The registers hold the complement
  // because the kit's flops have only an inverted output, which then drives the pin directly.
  btbp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (clock_test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    we_n <= !access_we;
    addr_n <= ~access_addr;
  end

  assign macro_we = !we_n;
  assign macro_addr = ~addr_n;

  btbp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access && access_we),
    .test_enable (clock_test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata_n <= ~access_wdata;
  end

  assign macro_wdata = ~wdata_n;

  // register the command for the compare
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      active <= 1'b0;
    end else begin
      active <= mbist_cmd.active;
    end
  end

  always_ff @(posedge clk) begin
    clear_fail <= mbist_cmd.clear_fail;
    read <= mbist_cmd.read;
    read_addr0 <= mbist_cmd.addr[0];
    invert <= mbist_cmd.invert;
    checkerboard <= mbist_cmd.checkerboard;
  end

  // compare the read data in the cycle after the read edge
  always_ff @(posedge clk) begin
    check <= active & read;
    check_addr0 <= read_addr0;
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
