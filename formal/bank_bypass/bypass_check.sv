// Bank bypass flag proof

module btbp_bank_bypass_check (
  input logic       clk,
  input logic       logic_rst,
  input logic       take0,
  input logic       take1,
  input logic       arriving,
  input logic       free_slot,
  input logic       bank_release,
  input logic [1:0] entry_valid,
  input logic [1:0] entry_issued,
  input logic [1:0] entry_decided,
  input logic [1:0] entry_pending,
  input logic [1:0] entry_bypassed,
  input logic       oldest,
  input logic [1:0] waiting,
  input logic [1:0] comparing,
  input logic [1:0] drop,
  input logic       read1_slot,
  input logic       read2_slot,
  input logic       override
);

  logic [2:0] step = 3'd0;
  logic [1:0] credit;
  logic       shadow;
  logic       shadow_load;
  logic       shadow_value;
  logic       flag_read;

  always_ff @(posedge clk) begin
    if (step != 3'd7) step <= step + 3'd1;
  end

  // start from reset and keep the install queue's credit rule
  always_comb begin
    if (step == 3'd0) assume (logic_rst);
    assume (!(take0 && take1));
    assume (!arriving || logic_rst || credit != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (logic_rst) credit <= 2'd2;
    else credit <= credit - 2'(arriving) + 2'(bank_release);
  end

  // follow slot 1's flag under the mutant's rule
  // The inverted variant loads the complement at the compare instead. The
  // check must fail on it, or it has proved nothing.
`ifdef BYPASS_INVERTED
  assign shadow_load = comparing[1];
  assign shadow_value = !override;
`else
  assign shadow_load = 1'b1;
  assign shadow_value = override;
`endif

  always_ff @(posedge clk) begin
    if (arriving && free_slot) begin
      shadow <= 1'b0;
    end else begin
      if (shadow_load) shadow <= shadow_value;
      if (drop[0] && !oldest && entry_decided[1] && shadow) shadow <= 1'b0;
    end
  end

  // compare the flags wherever the design reads slot 1's flag
  assign flag_read = step != 3'd0 && !logic_rst && entry_valid[1] && entry_decided[1] && drop[0] && !oldest;

  always_comb begin
    if (flag_read) flag_equal: assert (shadow == entry_bypassed[1]);
  end

  // carry the induction
  // The inverted variant leaves these out, so that it fails on the flag
  // check itself.
`ifndef BYPASS_INVERTED
  always_comb begin
    if (step != 3'd0 && !logic_rst) begin
      for (int s = 0; s < 2; s++) begin
        if (entry_valid[s] && !entry_issued[s]) assert (!entry_pending[s]);
      end
      if (entry_valid == 2'b11 && !oldest && entry_decided[1]) begin
        slot1_read_last: assert (entry_issued[1] && !waiting[0] && read1_slot && read2_slot);
        flags_pending: assert (entry_bypassed[1] == entry_pending[1]);
        shadow_pending: assert (shadow == entry_bypassed[1]);
      end
    end
  end
`endif

endmodule

bind btbp_bank btbp_bank_bypass_check u_bypass_check (.*);
