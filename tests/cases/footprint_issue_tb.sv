// Footprint table issue test

`timescale 1ps / 1ps

module footprint_issue_tb;

  import btbp_pkg::*;

  localparam int PERIOD = 889;
  localparam int CLEAR_STEPS = 256;
  localparam int RESULT_LIMIT = 6;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int RESULT_COUNT = 7;

  typedef struct {
    logic        writeback;
    logic [36:0] writeback_region;
    logic [31:0] writeback_footprint;
    logic [1:0]  writeback_way;
    logic [36:0] region;
    logic [4:0]  line;
    logic [1:0]  tracker;
  } request_t;

  typedef struct {
    string       name;
    logic [1:0]  tracker;
    logic        hit;
    logic [1:0]  way;
    logic [36:0] region;
    logic [31:0] footprint;
    bit          held;
    longint      entered;
  } expected_t;

  logic        clk = 1'b0;
  logic        logic_rst;
  logic        clock_test_enable;
  logic        arrays_busy;
  logic        request_valid;
  logic        request_writeback;
  logic [36:0] request_writeback_region;
  logic [31:0] request_writeback_footprint;
  logic [1:0]  request_writeback_way;
  logic [36:0] request_region;
  logic [4:0]  request_line;
  logic [1:0]  request_tracker;
  logic        request_full;
  logic        result_valid;
  logic        result_hit;
  logic [1:0]  result_tracker;
  logic [1:0]  result_way;
  logic [36:0] result_region;
  logic [31:0] result_footprint;
  mbist_cmd_t  mbist_cmd;
  logic [3:0]  mbist_fail;

  btbp_region_table dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  longint    cycle = 0;
  int        errors = 0;
  int        results = 0;
  expected_t pending[$];

  function automatic logic [36:0] region_of(logic [28:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  task automatic fail(string text);
    errors++;
    $error("footprint issue: cycle %0d: %s", cycle, text);
  endtask

  // Check each result at the edge that ends its cycle
  always @(posedge clk) begin
    cycle++;
    if (!logic_rst && result_valid === 1'b1) begin
      expected_t expected;
      results++;
      if (pending.size() == 0) begin
        fail($sformatf("result for tracker %0d with no request waiting", result_tracker));
      end else begin
        expected = pending.pop_front();
        $display("footprint issue: cycle %0d: result of %s, tracker %0d, hit %b, way %0d, footprint %h, %0d cycles after its request",
                 cycle, expected.name, result_tracker, result_hit, result_way, result_footprint, cycle - expected.entered);
        if (expected.held && arrays_busy !== 1'b0) begin
          fail($sformatf("%s was served while the arrays were busy", expected.name));
        end
        if (!expected.held && cycle - expected.entered > RESULT_LIMIT) begin
          fail($sformatf("%s waited %0d cycles for a free table", expected.name, cycle - expected.entered));
        end
        if (result_tracker !== expected.tracker || result_region !== expected.region) begin
          fail($sformatf("%s out of order: tracker %0d region %h, expected tracker %0d region %h", expected.name,
                         result_tracker, result_region, expected.tracker, expected.region));
        end
        if (result_hit !== expected.hit || result_way !== expected.way) begin
          fail($sformatf("%s: hit %b way %0d, expected hit %b way %0d", expected.name, result_hit, result_way,
                         expected.hit, expected.way));
        end
        if (expected.hit && result_footprint !== expected.footprint) begin
          fail($sformatf("%s: footprint %h, expected %h", expected.name, result_footprint, expected.footprint));
        end
      end
    end
    if (!logic_rst && mbist_fail !== 4'd0) begin
      fail($sformatf("mbist_fail %b after a clear", mbist_fail));
    end
  end

  // Drive one request in this cycle and queue its result
  task automatic send(string name, request_t request, logic hit, logic [1:0] way, logic [31:0] footprint, bit held);
    expected_t expected;
    if (request_full !== 1'b0) begin
      fail($sformatf("request buffer full when %s was due", name));
    end
    request_valid = 1'b1;
    request_writeback = request.writeback;
    request_writeback_region = request.writeback_region;
    request_writeback_footprint = request.writeback_footprint;
    request_writeback_way = request.writeback_way;
    request_region = request.region;
    request_line = request.line;
    request_tracker = request.tracker;
    expected.name = name;
    expected.tracker = request.tracker;
    expected.hit = hit;
    expected.way = way;
    expected.region = request.region;
    expected.footprint = footprint & ~(32'd1 << request.line);
    expected.held = held;
    expected.entered = cycle + 1;
    pending.push_back(expected);
  endtask

  // End this cycle and start the next
  task automatic next_cycle();
    @(negedge clk);
    request_valid = 1'b0;
  endtask

  // Set the controller's outputs for one clear step
  task automatic clear_step(int step);
    arrays_busy = 1'b1;
    mbist_cmd = '{active: 1'b1, clear_fail: 1'b0, read: 1'b0, write: 1'b1, addr: 8'(step), invert: 1'b0,
                  checkerboard: 1'b0};
  endtask

  task automatic arrays_free();
    arrays_busy = 1'b0;
    mbist_cmd = '0;
  endtask

  task automatic wait_results(string phase);
    int waited;
    waited = 0;
    while (pending.size() != 0 && waited < 20) begin
      next_cycle();
      waited++;
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d results missing after %s", pending.size(), phase));
      pending.delete();
    end
  endtask

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("footprint issue: FAIL, time limit of %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "footprint issue: time limit");
  end

  request_t write_first;
  request_t read_written;
  request_t write_second;
  request_t read_second;
  request_t write_held;
  request_t read_held;
  request_t write_after;

  initial begin
    logic [36:0] region_a;
    logic [36:0] region_b;
    logic [36:0] region_c;
    logic [36:0] region_d;
    logic [36:0] region_e;
    int          released;

    // Use five regions in five sets
    region_a = region_of(29'h0ABC_DEF1, 8'h11);
    region_b = region_of(29'h1234_5678, 8'h22);
    region_c = region_of(29'h0000_0C0C, 8'h33);
    region_d = region_of(29'h1FFF_0001, 8'h44);
    region_e = region_of(29'h0777_7777, 8'h55);

    write_first = '{1'b1, region_b, 32'h8000_0421, 2'd2, region_a, 5'd3, 2'd0};
    read_written = '{1'b0, '0, '0, 2'd0, region_b, 5'd5, 2'd1};
    write_second = '{1'b1, region_a, 32'h0000_F00F, 2'd0, region_c, 5'd2, 2'd2};
    read_second = '{1'b0, '0, '0, 2'd0, region_a, 5'd0, 2'd3};
    write_held = '{1'b1, region_d, 32'h0000_00FF, 2'd1, region_b, 5'd0, 2'd0};
    read_held = '{1'b0, '0, '0, 2'd0, region_a, 5'd1, 2'd1};
    write_after = '{1'b1, region_e, 32'h0101_0000, 2'd3, region_e, 5'd16, 2'd2};

    // Hold the table in reset with the arrays busy, as the controller does
    clock_test_enable = 1'b0;
    logic_rst = 1'b1;
    arrays_busy = 1'b1;
    mbist_cmd = '0;
    request_valid = 1'b0;
    request_writeback = 1'b0;
    request_writeback_region = '0;
    request_writeback_footprint = '0;
    request_writeback_way = '0;
    request_region = '0;
    request_line = '0;
    request_tracker = '0;
    repeat (4) @(negedge clk);
    logic_rst = 1'b0;

    // Clear every word after the reset
    $display("footprint issue: clearing the table after reset");
    for (int step = 0; step < CLEAR_STEPS; step++) begin
      clear_step(step);
      next_cycle();
    end
    arrays_free();
    repeat (3) next_cycle();
    if (results != 0) begin
      fail($sformatf("%0d results during the clear with no request", results));
    end
    $display("footprint issue: clear done at cycle %0d", cycle);

    // Serve a write-back and a read on a free table
    $display("footprint issue: write-back and read on a free table");
    send("first request", write_first, 1'b0, 2'd0, '0, 1'b0);
    next_cycle();
    wait_results("the first request");
    send("read of the written region", read_written, 1'b1, 2'd2, 32'h8000_0421, 1'b0);
    next_cycle();
    wait_results("the read of the written region");

    // Fill both slots back to back
    $display("footprint issue: two requests back to back");
    send("second write-back", write_second, 1'b0, 2'd0, '0, 1'b0);
    next_cycle();
    send("read behind the write-back", read_second, 1'b1, 2'd0, 32'h0000_F00F, 1'b0);
    next_cycle();
    wait_results("the two requests");

    // Hold two requests through a clear
    // The first request is loaded at the edge where the arrays turn busy and
    // the second one in the first busy cycle, as the trackers can do. Both
    // must wait for the end of the clear and then read a cleared table.
    // The footprint MBIST case reads held write-backs back after a test,
    // so region D is not read again here.
    $display("footprint issue: two requests held through a clear from cycle %0d", cycle);
    send("write-back held by the clear", write_held, 1'b0, 2'd0, '0, 1'b1);
    next_cycle();
    clear_step(0);
    send("read held by the clear", read_held, 1'b0, 2'd0, '0, 1'b1);
    next_cycle();
    released = 0;
    for (int step = 1; step < CLEAR_STEPS; step++) begin
      clear_step(step);
      released += (request_full !== 1'b1);
      next_cycle();
    end
    arrays_free();
    if (released != 0) begin
      fail($sformatf("request buffer not full in %0d clear cycles with two requests held", released));
    end
    $display("footprint issue: clear done at cycle %0d, %0d requests waiting", cycle, pending.size());
    wait_results("the clear");

    // Serve a write-back and the read of its own region
    $display("footprint issue: write-back and read of one region after the clear");
    send("read behind its own write-back", write_after, 1'b1, 2'd3, 32'h0101_0000, 1'b0);
    next_cycle();
    wait_results("the last request");
    repeat (4) next_cycle();

    // Report the verdict
    $display("footprint issue: %0d results checked, %0d errors", results, errors);
    if (errors == 0 && results == RESULT_COUNT) begin
      $display("footprint issue: PASS");
      $finish;
    end
    if (results != RESULT_COUNT) begin
      fail($sformatf("%0d results where %0d were due", results, RESULT_COUNT));
    end
    $display("footprint issue: FAIL");
    $fatal(1, "footprint issue: %0d errors", errors);
  end

endmodule
