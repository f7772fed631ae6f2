// 256x64 macro with its collar

module btbp_sram_256x64
  import btbp_pkg::*;
(
  input  logic         clk,
  input  logic         logic_rst,
  input  logic         clock_test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  input  mbist_cmd_t   mbist_cmd,
  output logic         mbist_fail
);

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_wdata;

  btbp_collar #(
    .WIDTH           (64),
    .REGISTER_ENABLE (1'b0)
  ) u_collar (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .mbist_cmd         (mbist_cmd),
    .ce                (ce),
    .we                (we),
    .addr              (addr),
    .wdata             (wdata),
    .macro_ce          (macro_ce),
    .macro_we          (macro_we),
    .macro_addr        (macro_addr),
    .macro_wdata       (macro_wdata),
    .macro_rdata       (rdata),
    .mbist_fail        (mbist_fail)
  );

  // clock the macro only in cycles with an access
  btbp_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (clock_test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

endmodule
