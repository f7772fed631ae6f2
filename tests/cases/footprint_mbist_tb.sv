// Footprint table across a memory test

`timescale 1ps / 1ps

module footprint_mbist_tb;

  import btbp_pkg::*;

  localparam int PERIOD = 889;
  localparam int CFG_PERIOD = 4000;
  localparam int LINE_GAP = 8;
  localparam int L2_WAIT = 64;
  localparam int MBIST_LIMIT = 20000;
  localparam int TIMEOUT_CYCLES = 40000;

  // mbist_en passes two synchronizer flops and the phase register before
  // arrays_busy rises, at the third edge after the one that first samples it.
  localparam int BUSY_EDGE = 3;

  typedef struct {
    int          edge_offset;
    logic [36:0] region;
    logic [4:0]  line;
  } held_line_t;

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

  longint      cycle = 0;
  int          errors = 0;
  int          entries = 0;
  int          hits = 0;
  int          l2_lines = 0;
  logic [41:0] expected_l2[$];

  task automatic fail(string text);
    errors++;
    $display("footprint mbist: FAIL at cycle %0d, %s", cycle, text);
  endtask

  function automatic logic [36:0] region_of(logic [28:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  // Check every L2 transfer against the lines due, in order
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      l2_lines++;
      if (expected_l2.size() == 0) begin
        fail($sformatf("L2 request %h with none due", l2_req_addr));
      end else if (l2_req_addr !== expected_l2[0]) begin
        fail($sformatf("L2 request %h where %h was due", l2_req_addr, expected_l2[0]));
        void'(expected_l2.pop_front());
      end else begin
        void'(expected_l2.pop_front());
      end
    end
  end

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("footprint mbist: FAIL, time limit of %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "footprint mbist: time limit");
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
    $display("footprint mbist: counter %s reads %0d, %0d expected", name, value, expected);
    if (value !== 32'(expected)) begin
      fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  // Drive one fetched line at the next edge
  task automatic fetch(logic [36:0] region, logic [4:0] line);
    @(negedge clk);
    fetched_valid = 1'b1;
    fetched_addr = {region, line};
    @(negedge clk);
    fetched_valid = 1'b0;
    repeat (LINE_GAP) @(negedge clk);
  endtask

  // Fetch lines of a region in ascending order
  task automatic fetch_lines(logic [36:0] region, logic [31:0] lines);
    for (int i = 0; i < 32; i++) begin
      if (lines[i]) begin
        fetch(region, 5'(i));
      end
    end
  endtask

  // Visit a new region, the first line entering it
  task automatic visit(logic [36:0] region, logic [31:0] lines);
    entries++;
    fetch_lines(region, lines);
  endtask

  // Enter a region again and expect its stored footprint from L2
  task automatic revisit(string name, logic [36:0] region, logic [4:0] line, logic [31:0] stored);
    entries++;
    if (stored != 0) begin
      hits++;
    end
    for (int i = 0; i < 32; i++) begin
      if (stored[i] && i != int'(line)) begin
        expected_l2.push_back({region, 5'(i)});
      end
    end
    $display("footprint mbist: revisit %s at line %0d, %0d lines due from L2", name, line, expected_l2.size());
    fetch(region, line);
    if (stored == 0) begin
      repeat (L2_WAIT) @(negedge clk);
    end
    wait_l2(name);
  endtask

  task automatic wait_l2(string name);
    int waited;
    waited = 0;
    while (expected_l2.size() != 0 && waited < L2_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (expected_l2.size() != 0) begin
      fail($sformatf("%0d lines of %s never came from L2, first %h", expected_l2.size(), name, expected_l2[0]));
      expected_l2.delete();
    end
  endtask

  // Run a memory test with region entries held in the request slots
  // Each line is fetched at its offset from the edge that first samples
  // mbist_en. The slots are then compared with what the lines should leave
  // waiting, with no read issued, so that a change of the timing cannot pass
  // the case unseen.
  task automatic memory_test(string name, held_line_t held[$], logic [1:0] slots_held, logic [1:0] writebacks_held);
    int waited;
    int last_offset;
    logic [1:0] writebacks;

    $display("footprint mbist: %s, memory test from cycle %0d", name, cycle);
    last_offset = 0;
    foreach (held[i]) begin
      last_offset = held[i].edge_offset > last_offset ? held[i].edge_offset : last_offset;
      entries++;
    end

    // raise mbist_en and fetch the lines around it
    @(negedge clk);
    mbist_en = 1'b1;
    for (int offset = 0; offset <= last_offset; offset++) begin
      fetched_valid = 1'b0;
      foreach (held[i]) begin
        if (held[i].edge_offset == offset) begin
          fetched_valid = 1'b1;
          fetched_addr = {held[i].region, held[i].line};
        end
      end
      @(negedge clk);
    end
    fetched_valid = 1'b0;

    // check that the requests wait in the slots
    repeat (BUSY_EDGE + 4 - last_offset) @(negedge clk);
    writebacks = {dut.u_footprint.u_region_table.slot[1].writeback, dut.u_footprint.u_region_table.slot[0].writeback};
    writebacks &= dut.u_footprint.u_region_table.slot_valid;
    $display("footprint mbist: %s, slots held %b, write-backs held %b, oldest read issued %b", name,
             dut.u_footprint.u_region_table.slot_valid, writebacks, dut.u_footprint.u_region_table.slot[0].read_issued);
    if (dut.arrays_busy !== 1'b1 || dut.u_footprint.u_region_table.slot_valid !== slots_held ||
        writebacks !== writebacks_held || dut.u_footprint.u_region_table.slot[0].read_issued !== 1'b0) begin
      fail($sformatf("%s did not hold the requests planned, slots %b and write-backs %b expected", name,
                     slots_held, writebacks_held));
    end

    // wait for the end of the test
    waited = 0;
    while (mbist_done !== 1'b1 && waited < MBIST_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail($sformatf("%s: mbist_done %b, mbist_fail %b after %0d cycles", name, mbist_done, mbist_fail, waited));
    end
    $display("footprint mbist: %s, memory test done at cycle %0d", name, cycle);
    @(negedge clk);
    mbist_en = 1'b0;
    waited = 0;
    while (mbist_done !== 1'b0 && waited < 16) begin
      @(negedge clk);
      waited++;
    end
    repeat (LINE_GAP) @(negedge clk);
  endtask

  initial begin
    logic [31:0] status;
    int          waited;
    logic [36:0] region_a;
    logic [36:0] region_b;
    logic [36:0] region_c;
    logic [36:0] region_d;
    logic [36:0] region_e;
    logic [36:0] region_f;
    logic [36:0] region_g;
    logic [36:0] region_h;
    logic [36:0] region_i;
    logic [36:0] region_j;
    logic [36:0] region_k;
    logic [36:0] region_l;
    logic [36:0] region_m;
    logic [36:0] region_n;
    logic [36:0] region_o;
    logic [36:0] region_q;
    logic [36:0] region_r;

    // Give every region a set of its own
    region_a = region_of(29'h0ABC_DEF1, 8'h11);
    region_b = region_of(29'h1234_5678, 8'h22);
    region_c = region_of(29'h0000_0C0C, 8'h33);
    region_d = region_of(29'h1FFF_0001, 8'h44);
    region_e = region_of(29'h0777_7777, 8'h55);
    region_f = region_of(29'h0135_7913, 8'h66);
    region_g = region_of(29'h1024_6802, 8'h77);
    region_h = region_of(29'h0F0F_0F0F, 8'h88);
    region_i = region_of(29'h00AA_5500, 8'h99);
    region_j = region_of(29'h1DEA_DBEE, 8'hAA);
    region_k = region_of(29'h0321_0321, 8'hBB);
    region_l = region_of(29'h1111_2222, 8'hCC);
    region_m = region_of(29'h0C0F_FEE0, 8'hDD);
    region_n = region_of(29'h1BAD_C0DE, 8'hEE);
    region_o = region_of(29'h0000_0001, 8'hF0);
    region_q = region_of(29'h1357_9BDF, 8'h01);
    region_r = region_of(29'h0246_8ACE, 8'h02);

    // Power on with idle ports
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
    $display("footprint mbist: clear done at cycle %0d", cycle);
    repeat (LINE_GAP) @(negedge clk);

    // Test 1: reads alone, the trackers being free after reset
    // Region A's read is in flight at the edge where the arrays turn busy,
    // and region B's read waits for the end of the test.
    memory_test("test 1 (reads alone)", '{'{0, region_a, 5'd3}, '{1, region_b, 5'd5}}, 2'b01, 2'b00);
    fetch_lines(region_a, 32'h0000_0280);
    fetch_lines(region_b, 32'h0000_1400);
    visit(region_c, 32'h0000_0006);
    visit(region_d, 32'h0000_0050);

    // Write A and B back and read them again
    // Both trackers must have had their reads answered, or they would not be
    // taken as victims and their footprints would not return.
    visit(region_e, 32'h0000_0003);
    visit(region_f, 32'h0000_0005);
    revisit("region A, read in flight at the test", region_a, 5'd20, 32'h0000_0288);
    revisit("region B, read held through the test", region_b, 5'd20, 32'h0000_1420);

    // Test 2: write-backs with their reads
    // K takes G's tracker, so slot 0 holds the write-back of G. G then
    // enters again and takes H's tracker, so slot 1 holds the write-back of
    // H and the read of G itself.
    visit(region_g, 32'h0001_0112);
    visit(region_h, 32'h0000_000C);
    visit(region_i, 32'h0000_0020);
    visit(region_j, 32'h0000_00C0);
    hits++;
    expected_l2.push_back({region_g, 5'd1});
    expected_l2.push_back({region_g, 5'd4});
    expected_l2.push_back({region_g, 5'd8});
    expected_l2.push_back({region_g, 5'd16});
    memory_test("test 2 (write-backs with reads)", '{'{1, region_k, 5'd0}, '{2, region_g, 5'd30}}, 2'b11, 2'b11);
    $display("footprint mbist: region G, read behind its own write-back, %0d of 4 lines still due from L2",
             expected_l2.size());
    wait_l2("region G, written back from slot 0 after the test");
    revisit("region H, written back from slot 1 after the test", region_h, 5'd31, 32'h0000_000C);

    // Test 3: a read whose write-back went before the test
    // The write-back of L reaches the table in the last cycle before the
    // test, which then clears it, so L is not found again.
    visit(region_l, 32'h0000_0A00);
    visit(region_m, 32'h0000_7000);
    visit(region_n, 32'h0000_0008);
    visit(region_o, 32'h0000_0010);
    memory_test("test 3 (read after its write-back)", '{'{0, region_q, 5'd0}, '{1, region_r, 5'd0}}, 2'b11, 2'b10);
    revisit("region L, written back before the test", region_l, 5'd20, 32'h0000_0000);
    revisit("region M, written back from slot 1 after the test", region_m, 5'd20, 32'h0000_7000);

    // Compare the counters
    repeat (L2_WAIT) @(negedge clk);
    counter_expect(EVENT_REGION_ENTRIES, entries, "region entries");
    counter_expect(EVENT_REGION_DROPS, 0, "region drops");
    counter_expect(EVENT_TABLE_HITS, hits, "table hits");
    counter_expect(EVENT_L2_REQUESTS, l2_lines, "L2 requests");

    // Report the verdict
    $display("footprint mbist: %0d region entries and %0d table hits due, %0d L2 requests seen, %0d errors", entries,
             hits, l2_lines, errors);
    if (errors == 0) begin
      $display("footprint mbist: PASS");
      $finish;
    end
    $display("footprint mbist: FAIL");
    $fatal(1, "footprint mbist: %0d errors", errors);
  end

endmodule
