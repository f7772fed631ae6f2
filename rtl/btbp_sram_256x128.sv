// 256x128 macro with its collar

module btbp_sram_256x128
  import btbp_pkg::*;
(
  input  logic         clk,
  input  logic         logic_rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  mbist_cmd_t   mbist_cmd,
  output logic         mbist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  btbp_collar #(
    .WIDTH(128)
  ) u_collar (
    .clk         (clk),
    .logic_rst   (logic_rst),
    .mbist_cmd   (mbist_cmd),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .macro_rdata (rdata),
    .mbist_fail  (mbist_fail)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
