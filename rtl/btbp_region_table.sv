// Footprint table

module btbp_region_table (
  input  logic                  clk,
  input  logic                  logic_rst,
  input  logic                  clock_test_enable,
  input  logic                  arrays_busy,
  input  logic                  request_valid,
  input  logic                  request_writeback,
  input  logic [36:0]           request_writeback_region,
  input  logic [31:0]           request_writeback_footprint,
  input  logic [1:0]            request_writeback_way,
  input  logic [36:0]           request_region,
  input  logic [4:0]            request_line,
  input  logic [1:0]            request_tracker,
  output logic                  request_full,
  output logic                  result_valid,
  output logic                  result_hit,
  output logic [1:0]            result_tracker,
  output logic [1:0]            result_way,
  output logic [36:0]           result_region,
  output logic [31:0]           result_footprint,
  input  btbp_pkg::mbist_cmd_t  mbist_cmd,
  output logic [3:0]            mbist_fail
);

  localparam int SLOTS = 2;
  localparam int WAYS = 4;

  typedef struct packed {
    logic        writeback;
    logic        read_issued;
    logic [36:0] writeback_region;
    logic [31:0] writeback_footprint;
    logic [1:0]  writeback_way;
    logic [36:0] region;
    logic [4:0]  line;
    logic [1:0]  tracker;
  } slot_t;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_clk;
  slot_t [SLOTS-1:0] slot;
  slot_t [SLOTS-1:0] updated;
  slot_t incoming;

  logic        busy_before;
  logic        issue;
  logic        issue_slot;
  logic        issue_write;
  logic [36:0] issue_writeback_region;
  logic [31:0] issue_writeback_footprint;
  logic [1:0]  issue_writeback_way;
  logic [7:0]  issue_set;
  logic        lookup;

  logic [WAYS-1:0] macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata [WAYS];

  btbp_pkg::region_word_t stored [WAYS];
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_free;
  logic        hit;
  logic [1:0]  chosen;
  logic        use_random;
  logic [15:0] lfsr;

  // Hold the slots one cycle past the end of a test or clear
  // The collars give the macro pins back one edge after arrays_busy falls,
  // so an access issued in that cycle would meet the test's last write and
  // be lost.
  always_ff @(posedge clk) begin
    busy_before <= arrays_busy;
  end

  // Issue in request order, one access a cycle: the write-back first, then
  // the read. The next request may start while the oldest read is compared.
  always_comb begin
    issue = 1'b0;
    issue_slot = 1'b0;
    if (!arrays_busy && !busy_before) begin
      if (slot_valid[0] && !slot[0].read_issued) begin
        issue = 1'b1;
      end else if (slot_valid[1]) begin
        issue = 1'b1;
        issue_slot = 1'b1;
      end
    end
    issue_write = slot[issue_slot].writeback;
    issue_writeback_region = slot[issue_slot].writeback_region;
    issue_writeback_footprint = slot[issue_slot].writeback_footprint;
    issue_writeback_way = slot[issue_slot].writeback_way;
    issue_set = slot[issue_slot].region[7:0];
  end

  // The oldest slot holds a read in flight for exactly one cycle.
  assign lookup = slot_valid[0] & slot[0].read_issued;

  // drive the macros
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      macro_ce[k] = issue && (!issue_write || issue_writeback_way == 2'(k));
    end
    macro_we = issue & issue_write;
    macro_addr = issue_write ? issue_writeback_region[7:0] : issue_set;
    macro_wdata = {1'b1, issue_writeback_region[36:8], issue_writeback_footprint, 2'b00};
  end

  btbp_sram_256x64 u_region_way0 (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .ce(macro_ce[0]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[0]),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(mbist_fail[0])
  );

  btbp_sram_256x64 u_region_way1 (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .ce(macro_ce[1]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[1]),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(mbist_fail[1])
  );

  btbp_sram_256x64 u_region_way2 (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .ce(macro_ce[2]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[2]),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(mbist_fail[2])
  );

  btbp_sram_256x64 u_region_way3 (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .ce(macro_ce[3]),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata[3]),
    .mbist_cmd(mbist_cmd),
    .mbist_fail(mbist_fail[3])
  );

  // compare the tags of the read in flight
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      stored[k] = macro_rdata[k];
      way_hit[k] = stored[k].valid && stored[k].tag == slot[0].region[36:8];
      way_free[k] = !stored[k].valid;
    end
  end

  // Way of the region: the lowest hit, else the lowest invalid, else the
  // LFSR way.
  always_comb begin
    hit = |way_hit;
    use_random = 1'b0;
    chosen = lfsr[1:0];
    if (hit) begin
      for (int k = WAYS - 1; k >= 0; k--) begin
        if (way_hit[k]) begin
          chosen = 2'(k);
        end
      end
    end else if (|way_free) begin
      for (int k = WAYS - 1; k >= 0; k--) begin
        if (way_free[k]) begin
          chosen = 2'(k);
        end
      end
    end else begin
      use_random = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      lfsr <= 16'h1D2B;
    end else if (lookup && use_random) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // register the result for the trackers and replay
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup;
    end
  end

  // The entering line is masked out here, so replay skips it.
  always_ff @(posedge clk) begin
    if (lookup) begin
      result_hit <= hit;
      result_tracker <= slot[0].tracker;
      result_way <= chosen;
      result_region <= slot[0].region;
      result_footprint <= stored[chosen].footprint & ~(32'd1 << slot[0].line);
    end
  end

  // record the issue in the slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      updated[s] = slot[s];
      if (issue && issue_slot == 1'(s)) begin
        if (issue_write) begin
          updated[s].writeback = 1'b0;
        end else begin
          updated[s].read_issued = 1'b1;
        end
      end
    end
    incoming.writeback = request_writeback;
    incoming.read_issued = 1'b0;
    incoming.writeback_region = request_writeback_region;
    incoming.writeback_footprint = request_writeback_footprint;
    incoming.writeback_way = request_writeback_way;
    incoming.region = request_region;
    incoming.line = request_line;
    incoming.tracker = request_tracker;
  end

  // Request buffer, oldest in slot 0. A slot is freed when its result is
  // registered. The tracker sends no request while both slots are full.
  assign request_full = slot_valid[1];

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      slot_valid <= '0;
    end else if (lookup) begin
      slot_valid[0] <= slot_valid[1] | request_valid;
      slot_valid[1] <= 1'b0;
    end else begin
      slot_valid[0] <= slot_valid[0] | request_valid;
      slot_valid[1] <= slot_valid[1] | (slot_valid[0] & request_valid);
    end
  end

  // Load a slot only when its contents change
  // An empty slot takes a request only when one arrives. A full slot changes
  // at its issue, and slot 0 also when the oldest read is done.
  assign slot_load[0] = !logic_rst && (lookup || (slot_valid[0] ? (issue && !issue_slot) : request_valid));
  assign slot_load[1] = !logic_rst && !lookup && (slot_valid[1] ? (issue && issue_slot) : (slot_valid[0] && request_valid));

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_gate
    btbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[s]),
      .test_enable (clock_test_enable),
      .gated_clk   (slot_clk[s])
    );
  end

  always_ff @(posedge slot_clk[0]) begin
    if (lookup) begin
      slot[0] <= slot_valid[1] ? updated[1] : incoming;
    end else begin
      slot[0] <= slot_valid[0] ? updated[0] : incoming;
    end
  end

  always_ff @(posedge slot_clk[1]) begin
    slot[1] <= slot_valid[1] ? updated[1] : incoming;
  end

endmodule
