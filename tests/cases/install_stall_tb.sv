// Install path stalled by lookups

`timescale 1ps / 1ps

module install_stall_tb;

  import btbp_pkg::*;

  localparam int PERIOD = 889;
  localparam int CFG_PERIOD = 4000;
  localparam int LINES = 20;
  localparam int LINE_GAP = 6;
  localparam int SETTLE_CYCLES = 40;
  localparam int DRAIN_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [41:0] FIRST_LINE = 42'h0AB_CDE0_0000;
  localparam logic [42:0] BLOCKING_BLOCK = 43'h3F0_0F0F_0F00;
  localparam logic [31:0] JUMP = 32'h1400_0010;

  // Every line that the block can hold while bank 0 is claimed in each cycle:
  // two in the fill buffer, one in each of the predecoder and compactor
  // stages, eight in the install queue and two in the bank's write buffer.
  localparam int HELD_LINES = 2 + 1 + 1 + 8 + 2;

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
  bit     offering = 1'b0;
  int     taken = 0;
  longint taken_cycle = 0;
  int     responses = 0;
  int     hits = 0;
  int     expected_way[$];

  task automatic fail(string text);
    errors++;
    $display("install stall: FAIL at cycle %0d, %s", cycle, text);
  endtask

  // Line k has line address FIRST_LINE + 4k, so that its first fetch block
  // falls in bank 0 and set k. Only slot 0 holds a branch, so the second
  // fetch block forms no entry.
  function automatic logic [41:0] line_of(int index);
    return FIRST_LINE + 42'(4 * index);
  endfunction

  // Count the lines taken and check the responses of the lookups queued
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && fill_valid === 1'b1 && fill_ready === 1'b1) begin
      taken++;
      taken_cycle = cycle;
    end
    if (rst_n === 1'b1 && lkp_rsp_valid === 1'b1 && expected_way.size() != 0) begin
      int way;
      way = expected_way.pop_front();
      responses++;
      hits += (lkp_rsp_hit === 1'b1);
      if (lkp_rsp_hit !== 1'b1 || lkp_rsp_way !== 3'(way)) begin
        fail($sformatf("lookup %0d: hit %b way %0d, expected a hit in way %0d", responses, lkp_rsp_hit, lkp_rsp_way,
                       way));
      end
    end
  end

  // Offer the next line a few cycles after the last one was taken
  // The gap lets each line reach the last full stage before the next one
  // comes, so every stage in turn must take a line while the one after it
  // is full.
  always @(negedge clk) begin
    fill_valid <= offering && taken < LINES && cycle - taken_cycle >= LINE_GAP;
    fill_addr <= {line_of(taken), 6'd0};
    fill_way <= 3'(taken);
    fill_data <= {480'd0, JUMP};
  end

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("install stall: FAIL, time limit of %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "install stall: time limit");
  end

  // Register transfer, four-phase on cfg_clk
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] value);
    int waited;
    @(negedge cfg_clk);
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

  task automatic counter_expect(int index, int expected, string name);
    logic [31:0] value;
    reg_read(12'h040 + 12'(4 * index), value);
    $display("install stall: counter %s reads %0d, %0d expected", name, value, expected);
    if (value !== 32'(expected)) begin
      fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int          waited;
    int          quiet;

    // Power on with idle ports
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lkp_valid = 1'b0;
    lkp_addr = '0;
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
    $display("install stall: clear done at cycle %0d", cycle);

    // Keep every entry until it is written
    reg_transfer(1'b1, 12'h008, 32'd0, value);
    reg_read(12'h008, value);
    if (value !== 32'd0) begin
      fail($sformatf("INSTALL_WAIT reads %0d after a write of 0", value));
    end

    // Claim bank 0 in every cycle and offer lines until the fill port stops
    // Each stage holds its line while the next one is full, so the port must
    // take exactly as many lines as the path can hold.
    @(negedge clk);
    lkp_valid = 1'b1;
    lkp_addr = BLOCKING_BLOCK;
    repeat (8) @(negedge clk);
    $display("install stall: bank 0 claimed in every cycle from cycle %0d, offering %0d lines", cycle, LINES);
    offering = 1'b1;
    quiet = 0;
    waited = 0;
    while (quiet < SETTLE_CYCLES && waited < 1000) begin
      @(negedge clk);
      quiet = (fill_ready === 1'b1) ? 0 : quiet + 1;
      waited++;
    end
    $display("install stall: fill_ready low for %0d cycles from cycle %0d, %0d lines taken, %0d expected", quiet,
             cycle - quiet, taken, HELD_LINES);
    if (taken != HELD_LINES) begin
      fail($sformatf("%0d lines taken while bank 0 was claimed, expected %0d", taken, HELD_LINES));
    end

    // Release the bank and let every line through
    lkp_valid = 1'b0;
    waited = 0;
    while (taken < LINES && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    offering = 1'b0;
    $display("install stall: bank 0 released, %0d lines taken by cycle %0d", taken, cycle);
    if (taken != LINES) begin
      fail($sformatf("%0d lines taken after the release, expected %0d", taken, LINES));
    end
    counter_expect(EVENT_FILL_LINES, LINES, "fill lines");
    counter_expect(EVENT_INSTALLS, LINES, "installs");
    counter_expect(EVENT_INSTALL_DROPS, 0, "install drops");

    // Look up the first fetch block of every line
    for (int i = 0; i < LINES; i++) begin
      @(negedge clk);
      lkp_valid = 1'b1;
      lkp_addr = {line_of(i), 1'b0};
      expected_way.push_back(i % 8);
    end
    @(negedge clk);
    lkp_valid = 1'b0;
    repeat (8) @(negedge clk);
    $display("install stall: %0d of %0d lookups hit", hits, LINES);
    if (responses != LINES || hits != LINES) begin
      fail($sformatf("%0d responses and %0d hits for %0d lookups", responses, hits, LINES));
    end

    // Report the verdict
    $display("install stall: %0d lines, %0d errors", LINES, errors);
    if (errors == 0) begin
      $display("install stall: PASS");
      $finish;
    end
    $display("install stall: FAIL");
    $fatal(1, "install stall: %0d errors", errors);
  end

endmodule
