// Slot predecode

module btbp_predecode #(
  parameter int SLOTS = 16,
  localparam int PASS_BITS = (SLOTS == 16) ? 42 : 43
) (
  input  logic clk,
  input  logic logic_rst,
  input  logic clock_test_enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [PASS_BITS-1:0] in_pass,
  input  logic [2:0] in_way,
  input  logic [32*SLOTS-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [PASS_BITS-1:0] out_pass,
  output logic [2:0] out_way,
  output logic [SLOTS-1:0][2:0] out_kind,
  output logic [SLOTS-1:0][25:0] out_displacement
);

  logic take;
  logic stage_clk;
  logic [SLOTS-1:0][2:0] slot_kind;
  logic [SLOTS-1:0][25:0] slot_displacement;
  logic [PASS_BITS-1:0] stage_pass;
  logic [2:0] stage_way;
  logic [SLOTS-1:0][2:0] stage_kind;
  logic [SLOTS-1:0][25:0] stage_displacement;

  // classify every slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_decode
    btbp_slot_decode u_decode (
      .insn(in_data[32*slot +: 32]),
      .kind(slot_kind[slot]),
      .displacement(slot_displacement[slot])
    );
  end

  // advance F1
  assign in_ready = !out_valid || out_ready;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  // hold F1 results behind a gated clock
  btbp_clock_gate u_gate (
    .clk(clk),
    .enable(take),
    .test_enable(clock_test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pass <= in_pass;
    stage_way <= in_way;
    stage_kind <= slot_kind;
    stage_displacement <= slot_displacement;
  end

  assign out_pass = stage_pass;
  assign out_way = stage_way;
  assign out_kind = stage_kind;
  assign out_displacement = stage_displacement;

endmodule
