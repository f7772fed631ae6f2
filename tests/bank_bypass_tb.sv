// Bank bypass flag check

`timescale 1ps / 1ps

// A decided entry in slot s that is younger than a valid entry in the other
// slot keeps its bypass flag equal to its pending flag until the older entry
// leaves. For slot 1 the last compare slot is then 1 as well, so the flag
// also equals the bank's override term in each of those cycles.
module btbp_bypass_watch #(
  parameter int BANK = 0
) (
  input logic       clk,
  input logic [1:0] entry_valid,
  input logic [1:0] entry_decided,
  input logic [1:0] entry_pending,
  input logic [1:0] entry_bypassed,
  input logic       oldest,
  input logic [1:0] drop,
  input logic       read2_slot,
  input logic       override
);

  int held;
  int rereads;

  initial begin
    held = 0;
    rereads = 0;
  end

  // Check at the falling edge, where every bank signal is settled.
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (entry_valid === 2'b11 && entry_decided[s] === 1'b1 && oldest === 1'(1 - s) && drop[1 - s] === 1'b0) begin
        flag_held: assert (entry_bypassed[s] === entry_pending[s])
        else btbp_bypass_check.bench.fail($sformatf("bank %0d slot %0d: bypass flag %b, pending flag %b", BANK, s,
                                                    entry_bypassed[s], entry_pending[s]));
        if (s == 1) begin
          override_held: assert (read2_slot === 1'b1 && override === entry_bypassed[1])
          else btbp_bypass_check.bench.fail($sformatf("bank %0d: compare slot %b, override %b, bypass flag %b", BANK,
                                                      read2_slot, override, entry_bypassed[1]));
        end
        held += (entry_bypassed[s] === 1'b1);
      end

      // count the younger entries read again after the older one dropped
      if (drop[1 - s] === 1'b1 && oldest === 1'(1 - s) && entry_valid[s] === 1'b1 && entry_decided[s] === 1'b1 &&
          entry_bypassed[s] === 1'b1) begin
        rereads++;
      end
    end
  end

endmodule

module btbp_bypass_check;

  btbp_tb bench ();

`define BTBP_WATCH(n) \
  btbp_bypass_watch #(.BANK(n)) u_watch``n ( \
    .clk(bench.clk), \
    .entry_valid(bench.dut.u_buffer.u_bank``n.entry_valid), \
    .entry_decided(bench.dut.u_buffer.u_bank``n.entry_decided), \
    .entry_pending(bench.dut.u_buffer.u_bank``n.entry_pending), \
    .entry_bypassed(bench.dut.u_buffer.u_bank``n.entry_bypassed), \
    .oldest(bench.dut.u_buffer.u_bank``n.oldest), \
    .drop(bench.dut.u_buffer.u_bank``n.drop), \
    .read2_slot(bench.dut.u_buffer.u_bank``n.read2_slot), \
    .override(bench.dut.u_buffer.u_bank``n.override) \
  );

  `BTBP_WATCH(0)
  `BTBP_WATCH(1)
  `BTBP_WATCH(2)
  `BTBP_WATCH(3)
  `BTBP_WATCH(4)
  `BTBP_WATCH(5)
  `BTBP_WATCH(6)
  `BTBP_WATCH(7)

  // Report the cases seen. The drop tests of the refill run must reach the
  // flag, or the check has shown nothing.
  final begin
    int held;
    int rereads;
    held = u_watch0.held + u_watch1.held + u_watch2.held + u_watch3.held + u_watch4.held + u_watch5.held +
           u_watch6.held + u_watch7.held;
    rereads = u_watch0.rereads + u_watch1.rereads + u_watch2.rereads + u_watch3.rereads + u_watch4.rereads +
              u_watch5.rereads + u_watch6.rereads + u_watch7.rereads;
    $display("bypass check: %0d cycles with a bypass flag held, %0d entries read again after a drop", held, rereads);
    if (bench.test_name == "refill" && (held == 0 || rereads == 0)) begin
      $display("BENCH FAIL");
      $error("bypass check: the refill run never held a bypass flag to a drop");
    end
  end

endmodule
