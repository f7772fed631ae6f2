// Macro enable monitor

`timescale 1ps / 1ps

// Prefetch buffer bank
// The collar registers each way's enable, so the access asked for in one
// cycle must show at the macro's ce_in in the next.
module macro_enable_bank_monitor #(
  parameter int BANK = 0
) (
  input logic                 logic_rst,
  input btbp_pkg::mbist_cmd_t mbist_cmd,
  input logic                 lookup_claim,
  input logic                 reading,
  input logic                 writing,
  input logic                 write_way,
  input logic [1:0]           ce_in
);

  import macro_clock_pkg::*;

  bit judging;
  bit in_test;
  bit test_before;
  bit asked_valid;
  logic [1:0] asked;

  initial begin
    enable_ways += 2;
    judging = 0;
    in_test = 0;
    asked_valid = 0;
  end

  always @(posedge btbp_tb.clk) begin
    if (btbp_tb.rst_n === 1'b1) begin
      judging = 1'b1;
    end
    test_before = in_test;
    in_test = btbp_tb.scan_en !== 1'b0 || btbp_tb.test_mode !== 1'b0;

    // Compare the enables with the accesses asked for one cycle earlier
    if (judging && asked_valid && !in_test && !test_before) begin
      enable_cycles++;
      for (int w = 0; w < 2; w++) begin
        if (ce_in[w] !== asked[w]) begin
          enable_mismatches++;
          if (shown_enable < SHOWN) begin
            shown_enable++;
            $display("macro clock: enable mismatch at edge %0d, bank %0d way %0d, ce_in %b where %b was asked", btbp_tb.cycle + 1,
                     BANK, w, ce_in[w], asked[w]);
          end
        end
      end
    end

    // Count the accesses asked for in this cycle
    if (judging && !in_test && logic_rst === 1'b0) begin
      if (mbist_cmd.active === 1'b1) begin
        buffer_mbist_reads += (mbist_cmd.read === 1'b1);
        buffer_mbist_writes += (mbist_cmd.write === 1'b1);
      end else begin
        lookups += (lookup_claim === 1'b1);
        install_reads += (reading === 1'b1);
        if (writing === 1'b1 && write_way === 1'b0) begin
          install_writes[0]++;
        end
        if (writing === 1'b1 && write_way === 1'b1) begin
          install_writes[1]++;
        end
      end
    end

    // Work out each way's access for the next cycle
    for (int w = 0; w < 2; w++) begin
      asked[w] = !logic_rst && (mbist_cmd.active ? (mbist_cmd.read || mbist_cmd.write)
                                                 : (lookup_claim || reading || (writing && write_way == 1'(w))));
    end
    asked_valid = 1'b1;
  end

endmodule

// Footprint table
// The ways take their enables in the cycle of the access, and MBIST's from
// the command registered one cycle before.
module macro_enable_table_monitor #(
  parameter int WAYS = 4
) (
  input logic                 logic_rst,
  input btbp_pkg::mbist_cmd_t mbist_cmd,
  input logic                 issue,
  input logic                 issue_write,
  input logic [1:0]           issue_writeback_way,
  input logic [WAYS-1:0]      ce_in
);

  import macro_clock_pkg::*;

  bit judging;
  bit in_test;
  bit test_before;
  bit command_valid;
  logic command_active;
  logic command_read;
  logic command_write;
  logic asked;

  initial begin
    enable_ways += WAYS;
    judging = 0;
    in_test = 0;
    command_valid = 0;
  end

  always @(posedge btbp_tb.clk) begin
    if (btbp_tb.rst_n === 1'b1) begin
      judging = 1'b1;
    end
    test_before = in_test;
    in_test = btbp_tb.scan_en !== 1'b0 || btbp_tb.test_mode !== 1'b0;

    // Compare the enables with this cycle's accesses
    if (judging && command_valid && !in_test && !test_before) begin
      enable_cycles++;
      for (int k = 0; k < WAYS; k++) begin
        asked = command_active ? (command_read || command_write)
                               : (issue && (!issue_write || issue_writeback_way == 2'(k)));
        if (ce_in[k] !== asked) begin
          enable_mismatches++;
          if (shown_enable < SHOWN) begin
            shown_enable++;
            $display("macro clock: enable mismatch at edge %0d, footprint table way %0d, ce_in %b where %b was asked",
                     btbp_tb.cycle + 1, k, ce_in[k], asked);
          end
        end
      end

      // Count the accesses
      if (command_active === 1'b1) begin
        table_mbist_reads += (command_read === 1'b1);
        table_mbist_writes += (command_write === 1'b1);
      end else begin
        table_reads += (issue === 1'b1 && issue_write === 1'b0);
        table_writes += (issue === 1'b1 && issue_write === 1'b1);
      end
    end

    // Register the MBIST command as the collars do, cleared in reset
    command_active = !logic_rst && mbist_cmd.active;
    command_read = mbist_cmd.read;
    command_write = mbist_cmd.write;
    command_valid = 1'b1;
  end

endmodule

bind btbp_bank macro_enable_bank_monitor #(
  .BANK(BANK)
) u_enable_monitor (
  .logic_rst(logic_rst),
  .mbist_cmd(mbist_cmd),
  .lookup_claim(lookup_claim),
  .reading(reading),
  .writing(writing),
  .write_way(write_way),
  .ce_in({u_way1.u_macro.ce_in, u_way0.u_macro.ce_in})
);

bind btbp_region_table macro_enable_table_monitor #(
  .WAYS(4)
) u_enable_monitor (
  .logic_rst(logic_rst),
  .mbist_cmd(mbist_cmd),
  .issue(issue),
  .issue_write(issue_write),
  .issue_writeback_way(issue_writeback_way),
  .ce_in({u_region_way3.u_macro.ce_in, u_region_way2.u_macro.ce_in, u_region_way1.u_macro.ce_in,
          u_region_way0.u_macro.ce_in})
);
