// Counter clear under lookup traffic

`timescale 1ps / 1ps

module counter_clear_tb;

  import btbp_pkg::*;

  localparam int PERIOD = 889;
  localparam int CFG_PERIOD = 4000;
  localparam int ROUNDS = 4;
  localparam int LEAD_CYCLES = 24;
  localparam int TAIL_CYCLES = 8;
  localparam int DRAIN_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [11:0] LOOKUP_COUNTER = 12'h040 + 12'(4 * EVENT_LOOKUPS);

  // The request passes two synchronizer flops after the cfg_clk edge that
  // starts the transfer, so the core clears the counter at the third clk edge
  // after it. The counter then keeps the response of the cycle before. One
  // edge either way is allowed for the phase of the two clocks.
  localparam int FIRST_KEPT = 2;
  localparam int PHASE_SLACK = 1;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         fill_valid;
  logic [47:0]  fill_addr;
  logic [2:0]   fill_way;
  logic [511:0] fill_data;
  logic         fill_ready;
  logic         lkp_valid;
  logic [42:0]  lkp_addr;
  logic         lkp_rsp_valid;
  logic         lkp_rsp_hit;
  logic [2:0]   lkp_rsp_way;
  logic [1:0]   lkp_rsp_more;
  logic [2:0]   lkp_rsp_br0_type;
  logic [2:0]   lkp_rsp_br0_offset;
  logic [47:0]  lkp_rsp_br0_target;
  logic [2:0]   lkp_rsp_br1_type;
  logic [2:0]   lkp_rsp_br1_offset;
  logic [47:0]  lkp_rsp_br1_target;
  logic         fetched_valid;
  logic [41:0]  fetched_addr;
  logic         l2_req_valid;
  logic [41:0]  l2_req_addr;
  logic         l2_req_ready;
  logic         reg_req;
  logic         reg_wr;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_en;
  logic         mbist_done;
  logic         mbist_fail;

  btbp dut (.*);

  always #(PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  longint cycle = 0;
  int     errors = 0;
  bit     looking = 1'b0;
  longint lookups = 0;
  longint response_edges[$];
  bit     start_seen;
  longint start_edge;

  task automatic fail(string text);
    errors++;
    $display("counter clear: FAIL at cycle %0d, %s", cycle, text);
  endtask

  // Count the edges and note each lookup response with its edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && lkp_rsp_valid === 1'b1) begin
      response_edges.push_back(cycle);
    end
    if (rst_n === 1'b1 && lkp_valid === 1'b1) begin
      lookups++;
    end
  end

  // Look up one block in every cycle while looking is set
  always @(negedge clk) begin
    lkp_valid <= looking;
    lkp_addr <= 43'h123_4567_89A8;
  end

  // Note the clk edge count at the cfg_clk edge that first samples reg_req
  always @(posedge cfg_clk) begin
    if (reg_req === 1'b1 && !start_seen) begin
      start_seen = 1'b1;
      start_edge = cycle;
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("counter clear: FAIL, time limit of %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "counter clear: time limit");
  end

  // Register transfer, four-phase on cfg_clk
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
    start_seen = 1'b0;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for register %h", address));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_transfer(1'b0, address, 32'h0, value);
  endtask

  // Count the responses sampled at or after an edge
  function automatic int responses_from(longint first_edge);
    int count;
    count = 0;
    foreach (response_edges[i]) begin
      count += (response_edges[i] >= first_edge);
    end
    return count;
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int          waited;
    int          lowest;
    int          highest;
    longint      clear_edge;

    // Power on with idle ports
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_way = '0;
    fill_data = '0;
    fetched_valid = 1'b0;
    fetched_addr = '0;
    l2_req_ready = 1'b1;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    repeat (8) @(posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Wait for the clear after reset
    waited = 0;
    do begin
      reg_read(12'h010, status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 100);
    if (status[1] !== 1'b1) begin
      fail("clear after reset never finished");
    end
    $display("counter clear: clear done at cycle %0d", cycle);

    // Clear the lookup counter while a lookup is sampled in every cycle
    // Each round starts at another phase of the two clocks. The write must
    // clear the counter once, so the count keeps every response from the
    // clear on and none of the responses before it.
    for (int round = 0; round < ROUNDS; round++) begin
      repeat (3 * round + 1) @(negedge clk);
      response_edges.delete();
      looking = 1'b1;
      repeat (LEAD_CYCLES) @(negedge clk);
      reg_transfer(1'b1, LOOKUP_COUNTER, 32'd0, value);
      clear_edge = start_edge;
      if (!start_seen) begin
        fail($sformatf("round %0d: request never sampled", round));
      end
      repeat (TAIL_CYCLES) @(negedge clk);
      looking = 1'b0;
      repeat (DRAIN_CYCLES) @(negedge clk);

      reg_read(LOOKUP_COUNTER, value);
      lowest = responses_from(clear_edge + FIRST_KEPT + PHASE_SLACK);
      highest = responses_from(clear_edge + FIRST_KEPT - PHASE_SLACK);
      $display("counter clear: round %0d, clear started at edge %0d, %0d responses, counter %0d, %0d to %0d expected",
               round, clear_edge, response_edges.size(), value, lowest, highest);
      if (value < lowest || value > highest) begin
        fail($sformatf("round %0d: lookup counter %0d, expected %0d to %0d", round, value, lowest, highest));
      end
    end

    // Clear the counter with no traffic
    $display("counter clear: %0d lookups sampled, clearing with none", lookups);
    reg_transfer(1'b1, LOOKUP_COUNTER, 32'd0, value);
    repeat (DRAIN_CYCLES) @(negedge clk);
    reg_read(LOOKUP_COUNTER, value);
    if (value !== 32'd0) begin
      fail($sformatf("lookup counter %0d after a clear with no traffic", value));
    end

    // Report the verdict
    $display("counter clear: %0d rounds, %0d errors", ROUNDS, errors);
    if (errors == 0) begin
      $display("counter clear: PASS");
      $finish;
    end
    $display("counter clear: FAIL");
    $fatal(1, "counter clear: %0d errors", errors);
  end

endmodule
