// Comrie-BTBP four-state check

`timescale 1ps / 1ps

module btbp_four_state_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic fill_valid;
  logic [47:0] fill_addr;
  logic [2:0] fill_way;
  logic [511:0] fill_data;
  logic fill_ready;
  logic lkp_valid;
  logic [42:0] lkp_addr;
  logic lkp_rsp_valid;
  logic lkp_rsp_hit;
  logic [2:0] lkp_rsp_way;
  logic [1:0] lkp_rsp_more;
  logic [2:0] lkp_rsp_br0_type;
  logic [2:0] lkp_rsp_br0_offset;
  logic [47:0] lkp_rsp_br0_target;
  logic [2:0] lkp_rsp_br1_type;
  logic [2:0] lkp_rsp_br1_offset;
  logic [47:0] lkp_rsp_br1_target;
  logic fetched_valid;
  logic [41:0] fetched_addr;
  logic l2_req_valid;
  logic [41:0] l2_req_addr;
  logic l2_req_ready;
  logic reg_req;
  logic reg_wr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic mbist_en;
  logic mbist_done;
  logic mbist_fail;

  btbp dut (.*);

  int errors = 0;
  int cycle = 0;
  int cfg_cycle = 0;
  int lookups = 0;
  int responses = 0;
  int fills = 0;
  logic [63:0] state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  task automatic fail(string message);
    errors++;
`ifdef VERILATOR
    $display("%%Error: [cycle %0d] %s", cycle, message);
`else
    $error("[cycle %0d] %s", cycle, message);
`endif
  endtask

  // clocks
  initial begin
    forever begin
      #445;
      clk = 1'b1;
      #444;
      clk = 1'b0;
    end
  end

  initial begin
    #1370;
    forever begin
      #2000;
      cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Check the control outputs at every falling edge, from a few cycles after reset.
  always @(negedge clk) begin
    if (cycle >= 6) begin
      if ($isunknown({fill_ready, lkp_rsp_valid, lkp_rsp_hit, l2_req_valid, mbist_done, mbist_fail})) begin
        fail($sformatf("unknown control output: fill_ready %b lkp_rsp_valid %b lkp_rsp_hit %b l2_req_valid %b mbist_done %b mbist_fail %b",
                       fill_ready, lkp_rsp_valid, lkp_rsp_hit, l2_req_valid, mbist_done, mbist_fail));
      end
    end
    if (fill_valid && fill_ready === 1'b1) begin
      fills++;
    end
    if (lkp_rsp_valid === 1'b1) begin
      responses++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle >= 4 && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end
  end

  // Traffic on every port, driven at falling edges. L2 takes nothing until
  // the clear has finished, so that only the reset can have cleared
  // l2_req_valid.
  bit traffic = 0;
  bit l2_hold = 1;
  always @(negedge clk) begin
    logic [31:0] roll;
    if (traffic) begin
      roll = next_random();
      if (!fill_valid || fill_ready === 1'b1) begin
        fill_valid = roll[0];
        fill_addr = {26'h1234, 10'(next_random()), 6'd0};
        fill_way = roll[3:1];
        for (int slot = 0; slot < 16; slot++) begin
          fill_data[32 * slot +: 32] = (roll[slot + 8]) ? {6'b000101, 26'(next_random())} : next_random();
        end
      end
      lkp_valid = 1'b1;
      lkp_addr = {fill_addr[47:6], roll[4]};
      lookups++;
      fetched_valid = roll[5];
      fetched_addr = {37'h00AB_CDEF ^ 37'(roll[7:6]), 5'(next_random())};
      l2_req_ready = roll[24] && !l2_hold;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge at %h", address));
    end
    else if (!write && $isunknown(reg_rdata)) begin
      fail($sformatf("read data at %h is unknown", address));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  initial begin
    int waited;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_addr = '0;
    fill_way = '0;
    fill_data = '0;
    lkp_valid = 1'b0;
    lkp_addr = '0;
    fetched_valid = 1'b0;
    fetched_addr = '0;
    l2_req_ready = 1'b0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;

    // both resets, then the clear with lookups running
    repeat (10) @(negedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    traffic = 1;
    waited = 0;
    while (fill_ready !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (fill_ready !== 1'b1) begin
      fail("fill_ready never rose after the clear");
    end
    $display("four_state: clear done at cycle %0d", cycle);

    // check the L2 port after its reset alone, then let L2 take requests
    if (l2_req_valid !== 1'b0) begin
      fail($sformatf("l2_req_valid is %b after reset with l2_req_ready held low", l2_req_valid));
    end
    l2_hold = 0;

    // register accesses during traffic
    reg_access(1'b0, 12'h000, 32'h0);
    reg_access(1'b1, 12'h008, 32'h0);
    reg_access(1'b0, 12'h010, 32'h0);
    reg_access(1'b0, 12'h040, 32'h0);
    repeat (600) @(negedge clk);
    traffic = 0;
    fill_valid = 1'b0;
    lkp_valid = 1'b0;
    fetched_valid = 1'b0;
    l2_req_ready = 1'b1;
    repeat (100) @(negedge clk);
    reg_access(1'b0, 12'h064, 32'h0);
    $display("four_state: %0d cycles, %0d lines, %0d responses to %0d lookups", cycle, fills, responses, lookups);
    if (fills == 0 || responses == 0) begin
      fail("no traffic went through");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("four_state: %0d errors", errors);
      $display("BENCH FAIL");
`ifdef VERILATOR
      $error("four_state failed with %0d errors", errors);
`endif
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
