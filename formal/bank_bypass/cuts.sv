// Bank cuts for the bypass proof

// Clock gate cell as a latch and an AND gate
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Way macro with its collar, reduced to free read data
module btbp_sram_256x128
  import btbp_pkg::*;
(
  input  logic         clk,
  input  logic         logic_rst,
  input  logic         clock_test_enable,
  input  logic         next_ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  mbist_cmd_t   mbist_cmd,
  output logic         mbist_fail
);

  (* anyseq *) logic [127:0] free_rdata;

  assign rdata = free_rdata;
  assign mbist_fail = 1'b0;

endmodule
