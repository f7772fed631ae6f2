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
  input  logic [SLOTS-1:0][25:0] in_displacement,

  // install_t with the two zero bits under each target left out
  output logic [1:0] out_valid,
  input  logic out_ready,
  output logic [151:0] out_entry0,
  output logic [151:0] out_entry1
);

  localparam int BLOCKS = SLOTS / 8;
  localparam int SLOT_BITS = (SLOTS == 16) ? 4 : 3;
  localparam int LOW_PASS_BITS = 26 - SLOT_BITS;
  localparam int SPLIT = 13;

  logic take;
  logic stage_clk;
  logic [BLOCKS-1:0] entry_valid;
  logic [BLOCKS-1:0] stage_valid;
  logic [PASS_BITS-1:0] stage_pass;
  logic [2:0] stage_way;
  logic [BLOCKS-1:0][1:0] block_more;
  logic [BLOCKS-1:0][1:0] block_direct;
  logic [BLOCKS-1:0][1:0][2:0] block_kind;
  logic [BLOCKS-1:0][1:0][2:0] block_offset;
  logic [BLOCKS-1:0][1:0][25:0] block_partial;
  logic [BLOCKS-1:0][1:0] block_carry;
  logic [BLOCKS-1:0][1:0] stage_more;
  logic [BLOCKS-1:0][1:0] stage_direct;
  logic [BLOCKS-1:0][1:0][2:0] stage_kind;
  logic [BLOCKS-1:0][1:0][2:0] stage_offset;
  logic [BLOCKS-1:0][1:0][25:0] stage_partial;
  logic [BLOCKS-1:0][1:0] stage_carry;
  logic [BLOCKS-1:0][1:0][51:0] stage_record;
  logic [BLOCKS-1:0][42:0] stage_block;
  logic [19:0] upper;
  logic [19:0] upper_next;
  logic [19:0] upper_previous;

  // pick two branches per fetch block
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [7:0] branch;
    logic [3:0][7:0] any;
    logic [3:0][7:0] many;
    logic [7:0][SPLIT:0] low_sum;
    logic [3:0][7:0][33:0] first;
    logic [3:0][7:0][33:0] second;
    logic [3:0] count;

    // flag branches
    always_comb begin
      for (int index = 0; index < 8; index++) begin
        branch[index] = in_kind[8*block+index] != KIND_NONE;
      end
    end

    // Add the low target bits of every slot while the branch search settles, because the records reach the first
    // mux level only after its select.
    for (genvar index = 0; index < 8; index++) begin : g_low
      logic [25:0] base;

      assign base = {in_pass[LOW_PASS_BITS-1:0], SLOT_BITS'(8 * block + index)};
      assign low_sum[index] = {1'b0, base[SPLIT-1:0]} + {1'b0, in_displacement[8*block+index][SPLIT-1:0]};
    end

    // Find the first two branches in a tree of halves rather than ranking every slot, so that the wide records
    // pass three mux levels and each select comes from a short OR tree. A half with no branch yields a slot
    // of kind none.
    always_comb begin
      any = '0;
      many = '0;
      first = '0;
      second = '0;
      for (int index = 0; index < 8; index++) begin
        any[0][index] = branch[index];
        first[0][index] = {!in_kind[8*block+index][2], in_kind[8*block+index], 3'(index),
                           in_displacement[8*block+index][25:SPLIT], low_sum[index]};
        second[0][index] = first[0][index];
      end
      for (int level = 1; level < 4; level++) begin
        for (int group = 0; group < (8 >> level); group++) begin
          any[level][group] = any[level-1][2*group] || any[level-1][2*group+1];
          many[level][group] = many[level-1][2*group] || many[level-1][2*group+1]
                               || (any[level-1][2*group] && any[level-1][2*group+1]);
          first[level][group] = any[level-1][2*group] ? first[level-1][2*group] : first[level-1][2*group+1];
          if (many[level-1][2*group]) begin
            second[level][group] = second[level-1][2*group];
          end else if (any[level-1][2*group]) begin
            second[level][group] = first[level-1][2*group+1];
          end else begin
            second[level][group] = second[level-1][2*group+1];
          end
        end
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

    // keep the upper displacement and the low sum, clear missing records
    assign block_direct[block][0] = any[3][0] && first[3][0][33];
    assign block_kind[block][0] = first[3][0][32:30];
    assign block_offset[block][0] = {3{any[3][0]}} & first[3][0][29:27];
    assign block_partial[block][0] = {first[3][0][26:SPLIT+1], first[3][0][SPLIT-1:0]};
    assign block_carry[block][0] = first[3][0][SPLIT];
    assign block_direct[block][1] = many[3][0] && second[3][0][33];
    assign block_kind[block][1] = {3{many[3][0]}} & second[3][0][32:30];
    assign block_offset[block][1] = {3{many[3][0]}} & second[3][0][29:27];
    assign block_partial[block][1] = {second[3][0][26:SPLIT+1], second[3][0][SPLIT-1:0]};
    assign block_carry[block][1] = second[3][0][SPLIT];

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
    stage_direct <= block_direct;
    stage_kind <= block_kind;
    stage_offset <= block_offset;
    stage_partial <= block_partial;
    stage_carry <= block_carry;
  end

  // Share the upper 20 target bits, because a 26-bit displacement changes them by at most one.
  assign upper = stage_pass[PASS_BITS-1 -: 20];
  assign upper_next = upper + 20'd1;
  assign upper_previous = upper - 20'd1;

  // finish the target of each kept record
  for (genvar block = 0; block < BLOCKS; block++) begin : g_target
    for (genvar record = 0; record < 2; record++) begin : g_record
      logic [25:0] base;
      logic [26-SPLIT:0] high_sum;
      logic carry;
      logic negative;
      logic [19:0] upper_sum;
      logic [45:0] target;

      assign base = {stage_pass[LOW_PASS_BITS-1:0], {SLOT_BITS{1'b0}}};
      assign high_sum = {1'b0, base[25:SPLIT]} + {1'b0, stage_partial[block][record][25:SPLIT]}
                        + (26 - SPLIT + 1)'(stage_carry[block][record]);
      assign carry = high_sum[26-SPLIT];
      assign negative = stage_partial[block][record][25];

      always_comb begin
        if (carry && !negative) begin
          upper_sum = upper_next;
        end else if (!carry && negative) begin
          upper_sum = upper_previous;
        end else begin
          upper_sum = upper;
        end
      end

      // clear indirect and missing targets
      assign target = {upper_sum, high_sum[25-SPLIT:0], stage_partial[block][record][SPLIT-1:0]};
      assign stage_record[block][record] = {stage_kind[block][record], stage_offset[block][record],
                                            {46{stage_direct[block][record]}} & target};
    end
  end

  // form the entries
  if (SLOTS == 16) begin : g_line_entries
    assign stage_block[0] = {stage_pass, 1'b0};
    assign stage_block[1] = {stage_pass, 1'b1};
    assign out_valid = stage_valid;
    assign out_entry0 = {stage_block[0], stage_way, stage_more[0], stage_record[0][0], stage_record[0][1]};
    assign out_entry1 = {stage_block[1], stage_way, stage_more[1], stage_record[1][0], stage_record[1][1]};
  end else begin : g_block_entries
    assign stage_block[0] = stage_pass;
    assign out_valid = {1'b0, stage_valid};
    assign out_entry0 = {stage_block[0], stage_way, stage_more[0], stage_record[0][0], stage_record[0][1]};
    assign out_entry1 = '0;
  end

endmodule
