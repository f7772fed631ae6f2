// Fetch block compactor

module btbp_compactor
  import btbp_pkg::*;
#(
  parameter int SLOTS = 16,
  localparam int PASS_BITS = (SLOTS == 16) ? 42 : 43
) (
  input  logic clk,
  input  logic logic_rst,
  input  logic clock_test_enable,
  input  logic install_en,

  input  logic in_valid,
  output logic in_ready,
  input  logic [PASS_BITS-1:0] in_pass,
  input  logic [2:0] in_way,
  input  logic [SLOTS-1:0][2:0] in_kind,
  input  logic [SLOTS-1:0][45:0] in_target,

  // install_t with the two zero bits under each target left out
  output logic [1:0] out_valid,
  input  logic out_ready,
  output logic [151:0] out_entry0,
  output logic [151:0] out_entry1
);

  localparam int BLOCKS = SLOTS / 8;

  logic take;
  logic stage_clk;
  logic [BLOCKS-1:0] entry_valid;
  logic [BLOCKS-1:0] stage_valid;
  logic [PASS_BITS-1:0] stage_pass;
  logic [2:0] stage_way;
  logic [BLOCKS-1:0][1:0] block_more;
  logic [BLOCKS-1:0][51:0] block_first;
  logic [BLOCKS-1:0][51:0] block_second;
  logic [BLOCKS-1:0][1:0] stage_more;
  logic [BLOCKS-1:0][51:0] stage_first;
  logic [BLOCKS-1:0][51:0] stage_second;
  logic [BLOCKS-1:0][42:0] stage_block;

  // pick two branches per fetch block
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [7:0] branch;
    logic [7:0] direct;
    logic seen_one;
    logic seen_two;
    logic [7:0] first;
    logic [7:0] second;
    logic [3:0] count;

    // flag branches and direct targets
    always_comb begin
      for (int index = 0; index < 8; index++) begin
        branch[index] = in_kind[8*block+index] != KIND_NONE;
        direct[index] = branch[index] && !in_kind[8*block+index][2];
      end
    end

    // rank branches in slot order
    always_comb begin
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int index = 0; index < 8; index++) begin
        first[index] = branch[index] && !seen_one;
        second[index] = branch[index] && seen_one && !seen_two;
        seen_two = seen_two || (seen_one && branch[index]);
        seen_one = seen_one || branch[index];
      end
    end

    // count the rest, saturating at three
    always_comb begin
      count = 4'd0;
      for (int index = 0; index < 8; index++) begin
        count = count + {3'd0, branch[index]};
      end
    end

    always_comb begin
      if (count >= 4'd5) begin
        block_more[block] = 2'd3;
      end else if (count >= 4'd3) begin
        block_more[block] = 2'(count - 4'd2);
      end else begin
        block_more[block] = 2'd0;
      end
    end

    // select both records
    always_comb begin
      block_first[block] = '0;
      block_second[block] = '0;
      for (int index = 0; index < 8; index++) begin
        block_first[block][51:49] |= {3{first[index]}} & in_kind[8*block+index];
        block_first[block][48:46] |= {3{first[index]}} & 3'(index);
        block_first[block][45:0] |= {46{first[index] && direct[index]}} & in_target[8*block+index];
        block_second[block][51:49] |= {3{second[index]}} & in_kind[8*block+index];
        block_second[block][48:46] |= {3{second[index]}} & 3'(index);
        block_second[block][45:0] |= {46{second[index] && direct[index]}} & in_target[8*block+index];
      end
    end

    assign entry_valid[block] = (|branch) && install_en;
  end

  // advance F3
  assign in_ready = !(|stage_valid) || out_ready;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      stage_valid <= '0;
    end else if (in_ready) begin
      stage_valid <= entry_valid & {BLOCKS{in_valid}};
    end
  end

  // hold entries behind a gated clock
  btbp_clock_gate u_gate (
    .clk(clk),
    .enable(take && (|entry_valid)),
    .test_enable(clock_test_enable),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pass <= in_pass;
    stage_way <= in_way;
    stage_more <= block_more;
    stage_first <= block_first;
    stage_second <= block_second;
  end

  // form the entries
  if (SLOTS == 16) begin : g_line_entries
    assign stage_block[0] = {stage_pass, 1'b0};
    assign stage_block[1] = {stage_pass, 1'b1};
    assign out_valid = stage_valid;
    assign out_entry0 = {stage_block[0], stage_way, stage_more[0], stage_first[0], stage_second[0]};
    assign out_entry1 = {stage_block[1], stage_way, stage_more[1], stage_first[1], stage_second[1]};
  end else begin : g_block_entries
    assign stage_block[0] = stage_pass;
    assign out_valid = {1'b0, stage_valid};
    assign out_entry0 = {stage_block[0], stage_way, stage_more[0], stage_first[0], stage_second[0]};
    assign out_entry1 = '0;
  end

endmodule
