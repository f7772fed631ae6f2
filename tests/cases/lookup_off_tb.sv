// Lookup responses switched off by LOOKUP_OFF

`timescale 1ps / 1ps

module lookup_off_tb;

  import btbp_pkg::*;

  localparam int PERIOD = 889;
  localparam int CFG_PERIOD = 4000;
  localparam longint CLK_TIME = 2 * (PERIOD / 2);
  localparam longint CFG_TIME = 2 * (CFG_PERIOD / 2);
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int FILL_LIMIT = 2000;

  // Both clocks return to one phase every 500 core cycles. Each trial starts
  // there, so that two trials see the same edges of both clocks.
  localparam longint ALIGN_TIME = 500 * CLK_TIME;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_INSTALL_WAIT = 12'h008;
  localparam logic [11:0] ADDR_REPLAY_MIN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_L2_GAP = 12'h014;
  localparam logic [11:0] ADDR_LOOKUP_OFF = 12'h020;
  localparam logic [11:0] ADDR_COUNTER = 12'h040;
  localparam logic [9:0] WORD_LOOKUP_OFF = 10'h008;

  localparam logic [31:0] NOP = 32'hD503_201F;
  localparam logic [31:0] RET = 32'hD65F_03C0;

  // Installed, streamed and missing blocks
  // Eight lines in sets 0x10 and 0x11 give two entries in every bank. The
  // stream uses sets from 0x40 on, so it never evicts them, and the missing
  // blocks differ from the installed ones only in the tag.
  localparam int HIT_LINES = 8;
  localparam logic [41:0] HIT_BASE = 42'h2_0000_0040;
  localparam int STREAM_LINES = 48;
  localparam int STREAM_GAP = 8;
  localparam logic [41:0] STREAM_BASE = 42'h3_5000_0100;
  localparam logic [41:0] MISS_OFFSET = 42'h10_0000;

  // Regions of the fetched stream, four passes over six regions
  localparam int REGIONS = 6;
  localparam int PASSES = 4;
  localparam int FETCH_GAP = 3;
  localparam logic [36:0] REGION_BASE = 37'h01_2345_6700;

  typedef struct {
    longint      edge_number;
    logic [42:0] block;
    logic        hit;
    logic [2:0]  way;
    logic [1:0]  more;
    logic [2:0]  kind0;
    logic [2:0]  offset0;
    logic [47:0] target0;
    logic [2:0]  kind1;
    logic [2:0]  offset1;
    logic [47:0] target1;
  } response_t;

  typedef struct {
    longint      edge_number;
    logic [42:0] block;
  } lookup_t;

  typedef struct {
    longint      edge_number;
    logic [41:0] address;
  } transfer_t;

  // Set and clear of one pair, with the data of the trial that keeps off at 0
  typedef struct {
    logic [11:0] set_address;
    logic [31:0] set_data;
    logic [11:0] clear_address;
    logic [31:0] clear_data;
    bit          repeat_set;
    int          gap;
  } pair_t;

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

  longint    cycle = 0;
  longint    base = 0;
  int        errors = 0;
  bit        looking = 0;
  int        pattern_index = 0;
  bit        l2_pattern = 0;
  logic [42:0] probes[$];
  lookup_t   issued[$];
  response_t responses[$];
  transfer_t transfers[$];

  // edges of the timed register writes
  bit        armed = 0;
  longint    sampled_cycle = -1;
  longint    probed_edge = -1;

  task automatic fail(string text);
    errors++;
    $display("lookup off: FAIL at cycle %0d, %s", cycle, text);
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("lookup off: FAIL, time limit of %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "lookup off: time limit");
  end

  // Note the cycle of the cfg_clk edge that samples a timed request
  always @(posedge cfg_clk) begin
    if (armed && reg_req === 1'b1) begin
      sampled_cycle = cycle;
      armed = 0;
    end
  end

`ifndef BTBP_GATES
  // Find the edge at which the core loads LOOKUP_OFF
  // This is the only internal read. The access is performed in the cycle in
  // which the register block's write strobe is high for the word, and the
  // register holds the new value from the edge that ends that cycle.
  always @(negedge clk) begin
    if (dut.u_registers.u_registers.write === 1'b1 && dut.u_registers.u_registers.word === WORD_LOOKUP_OFF) begin
      probed_edge = cycle + 1;
    end
  end
`endif

  // Build the branches of a line
  // Each half has a jump in a slot that moves with the line, a call in slot
  // 5 and a return in slot 6, so that every response field is set on a hit.
  function automatic logic [25:0] jump_offset(logic [41:0] line, int half);
    return 26'(line[11:0] * 4 + half + 1);
  endfunction

  function automatic logic [25:0] call_offset(logic [41:0] line, int half);
    return 26'h3FF_FF00 - 26'(line[7:0]) - 26'(half);
  endfunction

  function automatic int jump_slot(logic [41:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic logic [47:0] branch_target(logic [41:0] line, int slot, logic [25:0] offset);
    return {line, 6'd0} + 48'(4 * slot) + {{20{offset[25]}}, offset, 2'b00};
  endfunction

  function automatic logic [511:0] line_data(logic [41:0] line);
    logic [511:0] data;
    for (int slot = 0; slot < 16; slot++) begin
      data[32 * slot +: 32] = NOP;
    end
    for (int half = 0; half < 2; half++) begin
      data[32 * (8 * half + jump_slot(line)) +: 32] = {6'b000101, jump_offset(line, half)};
      data[32 * (8 * half + 5) +: 32] = {6'b100101, call_offset(line, half)};
      data[32 * (8 * half + 6) +: 32] = RET;
    end
    return data;
  endfunction

  function automatic logic [2:0] way_of(logic [41:0] line);
    return 3'(line[4:2] + 3'd3);
  endfunction

  function automatic response_t expected_hit(logic [42:0] block);
    response_t expected;
    logic [41:0] line;
    int half;
    line = block[42:1];
    half = int'(block[0]);
    expected.block = block;
    expected.hit = 1'b1;
    expected.way = way_of(line);
    expected.more = 2'd1;
    expected.kind0 = KIND_JUMP;
    expected.offset0 = 3'(jump_slot(line));
    expected.target0 = branch_target(line, 8 * half + jump_slot(line), jump_offset(line, half));
    expected.kind1 = KIND_CALL;
    expected.offset1 = 3'd5;
    expected.target1 = branch_target(line, 8 * half + 5, call_offset(line, half));
    return expected;
  endfunction

  function automatic logic [42:0] hit_block(int index);
    return {HIT_BASE + 42'(index / 2), 1'(index)};
  endfunction

  function automatic logic [42:0] miss_block(int index);
    return {HIT_BASE + MISS_OFFSET + 42'(index / 2), 1'(index)};
  endfunction

  function automatic logic [42:0] stream_block(int index);
    return {STREAM_BASE + 42'(index / 2), 1'(index)};
  endfunction

  function automatic bit is_hit_block(logic [42:0] block);
    return block[42:1] >= HIT_BASE && block[42:1] < HIT_BASE + HIT_LINES;
  endfunction

  function automatic bit is_miss_block(logic [42:0] block);
    return block[42:1] >= HIT_BASE + MISS_OFFSET && block[42:1] < HIT_BASE + MISS_OFFSET + HIT_LINES;
  endfunction

  function automatic bit all_zero(response_t response);
    return response.hit === 1'b0 && response.way === 3'd0 && response.more === 2'd0 && response.kind0 === 3'd0
           && response.offset0 === 3'd0 && response.target0 === 48'd0 && response.kind1 === 3'd0
           && response.offset1 === 3'd0 && response.target1 === 48'd0;
  endfunction

  function automatic bit same_fields(response_t a, response_t b);
    return a.hit === b.hit && a.way === b.way && a.more === b.more && a.kind0 === b.kind0 && a.offset0 === b.offset0
           && a.target0 === b.target0 && a.kind1 === b.kind1 && a.offset1 === b.offset1 && a.target1 === b.target1;
  endfunction

  function automatic string show(response_t response);
    return $sformatf("hit %b way %0d more %0d br0 %0d/%0d/%h br1 %0d/%0d/%h", response.hit, response.way,
                     response.more, response.kind0, response.offset0, response.target0, response.kind1,
                     response.offset1, response.target1);
  endfunction

  // Drive the lookup port, probes ahead of the running pattern
  // The pattern looks up the installed blocks in turn, one a cycle.
  always @(negedge clk) begin
    logic [42:0] block;
    lkp_valid = 1'b0;
    if (rst_n === 1'b1 && (probes.size() != 0 || looking)) begin
      if (probes.size() != 0) begin
        block = probes.pop_front();
      end else begin
        block = hit_block(pattern_index % (2 * HIT_LINES));
        pattern_index++;
      end
      lkp_valid = 1'b1;
      lkp_addr = block;
      issued.push_back('{edge_number: cycle + 1 - base, block: block});
    end
  end

  // Collect the responses with the edge of their lookup
  always @(negedge clk) begin
    lookup_t   lookup;
    response_t response;
    if (rst_n === 1'b1 && lkp_rsp_valid === 1'b1) begin
      if (issued.size() == 0) begin
        fail("lookup response with no lookup sampled");
      end else begin
        lookup = issued.pop_front();
        response = '{lookup.edge_number, lookup.block, lkp_rsp_hit, lkp_rsp_way, lkp_rsp_more, lkp_rsp_br0_type,
                     lkp_rsp_br0_offset, lkp_rsp_br0_target, lkp_rsp_br1_type, lkp_rsp_br1_offset,
                     lkp_rsp_br1_target};
        if (lookup.edge_number != cycle - 3 - base) begin
          fail($sformatf("response of the lookup sampled at edge %0d came at edge %0d", lookup.edge_number,
                         cycle + 1 - base));
        end
        responses.push_back(response);
      end
    end
  end

  // Record the L2 transfers and drive l2_req_ready
  // While the pattern runs, L2 is ready in four cycles of five.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      transfers.push_back('{edge_number: cycle + 1 - base, address: l2_req_addr});
    end
    l2_req_ready = !l2_pattern || ((cycle + 1 - base) % 5 != 3);
  end

  // Register transfer, four-phase on cfg_clk
  // A timed transfer starts at the current cfg_clk falling edge, the others
  // at the next one.
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] value, input bit timed = 0);
    int waited;
    if (!timed) begin
      @(negedge cfg_clk);
    end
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

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_transfer(1'b1, address, data, value);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h at %h, expected %h", name, value, address, expected));
    end
  endtask

  // Write LOOKUP_OFF at a known core edge and return that edge
  // The request is raised so that the cfg_clk edge that samples it falls in
  // the middle half of a clk cycle, after the core has dropped done from the
  // transfer before. The core then loads the register at the third clk edge
  // after that cfg_clk edge. On the RTL the edge found inside must agree.
  task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output longint load_edge);
    logic [31:0] value;
    longint      next_sample;
    longint      phase;
    repeat (3) @(negedge cfg_clk);
    forever begin
      @(negedge cfg_clk);
      next_sample = $time + CFG_TIME / 2;
      phase = (next_sample - CLK_TIME / 2) % CLK_TIME;
      if (4 * phase >= CLK_TIME && 4 * phase < 3 * CLK_TIME) begin
        break;
      end
    end
    armed = 1;
    sampled_cycle = -1;
    probed_edge = -1;
    reg_transfer(1'b1, address, data, value, 1);
    if (sampled_cycle < 0) begin
      fail($sformatf("write of %h to %h never sampled", data, address));
    end
    load_edge = sampled_cycle + 3 - base;
`ifndef BTBP_GATES
    if (probed_edge < 0) begin
      fail($sformatf("write of %h to %h not seen in the core", data, address));
    end else if (probed_edge - base != load_edge) begin
      fail($sformatf("write of %h loaded at edge %0d, %0d expected from the port", data, probed_edge - base,
                     load_edge));
    end
`endif
  endtask

  // Core reset pulse, then the clear after it
  task automatic core_reset();
    logic [31:0] status;
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    issued.delete();
    responses.delete();
    transfers.delete();
    waited = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 100);
    if (status[1] !== 1'b1) begin
      fail("clear after reset never finished");
    end
  endtask

  // Offer one line at the fill port
  task automatic fill_line(logic [41:0] line);
    int waited;
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = {line, 6'd0};
    fill_way = way_of(line);
    fill_data = line_data(line);
    waited = 0;
    while (fill_ready !== 1'b1 && waited < FILL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (fill_ready !== 1'b1) begin
      fail($sformatf("line %h not taken in %0d cycles", line, FILL_LIMIT));
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Look up the given blocks and wait for every response
  task automatic probe_blocks(logic [42:0] blocks[$]);
    int waited;
    foreach (blocks[i]) begin
      probes.push_back(blocks[i]);
    end
    waited = 0;
    while ((probes.size() != 0 || issued.size() != 0) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (probes.size() != 0 || issued.size() != 0) begin
      fail($sformatf("%0d lookups left unanswered", probes.size() + issued.size()));
    end
  endtask

  // Install the entries that the lookups find
  task automatic install_hit_lines();
    for (int line = 0; line < HIT_LINES; line++) begin
      fill_line(HIT_BASE + 42'(line));
    end
    wait_cycles(60);
  endtask

  // Look up every installed block and hold each response to its entry
  task automatic check_hit_blocks(string where, bit masked);
    logic [42:0] blocks[$];
    int first;
    first = responses.size();
    for (int index = 0; index < 2 * HIT_LINES; index++) begin
      blocks.push_back(hit_block(index));
    end
    probe_blocks(blocks);
    for (int index = first; index < responses.size(); index++) begin
      if (masked && !all_zero(responses[index])) begin
        fail($sformatf("%s: block %h answered %s, a miss with all fields 0 expected", where, responses[index].block,
                       show(responses[index])));
      end
      if (!masked && !same_fields(responses[index], expected_hit(responses[index].block))) begin
        fail($sformatf("%s: block %h answered %s, expected %s", where, responses[index].block,
                       show(responses[index]), show(expected_hit(responses[index].block))));
      end
    end
    if (responses.size() - first != 2 * HIT_LINES) begin
      fail($sformatf("%s: %0d responses to %0d lookups", where, responses.size() - first, 2 * HIT_LINES));
    end
  endtask

  // Offer the stream of lines installed while the pattern runs
  task automatic fill_stream();
    for (int line = 0; line < STREAM_LINES; line++) begin
      fill_line(STREAM_BASE + 42'(line));
      wait_cycles(STREAM_GAP);
    end
  endtask

  // Fetch six regions in turn, so that each revisit replays a footprint
  task automatic fetched_stream();
    int positions[8] = '{0, 2, 3, 7, 11, 12, 20, 31};
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int region = 0; region < REGIONS; region++) begin
        for (int position = 0; position < 8; position++) begin
          @(negedge clk);
          fetched_valid = 1'b1;
          fetched_addr = {REGION_BASE + 37'(region), 5'(positions[(position + pass) % 8])};
          @(negedge clk);
          fetched_valid = 1'b0;
          wait_cycles(FETCH_GAP - 2);
        end
      end
    end
  endtask

  // The pairs of writes that set and clear off under traffic
  // The second set of the last pair finds off already set. Where a trial
  // keeps off at 0, the writes carry the same data with bit 0 cleared.
  pair_t pairs[3] = '{
    '{ADDR_LOOKUP_OFF, 32'h0000_0001, ADDR_LOOKUP_OFF, 32'h0000_0000, 1'b0, 0},
    '{ADDR_LOOKUP_OFF, 32'hFFFF_FFFF, ADDR_LOOKUP_OFF, 32'hFFFF_FFFE, 1'b0, 37},
    '{ADDR_LOOKUP_OFF + 12'h1, 32'h8000_0001, ADDR_LOOKUP_OFF + 12'h3, 32'h0000_0000, 1'b1, 11}
  };

  // Traces of a trial
  typedef struct {
    response_t responses[$];
    transfer_t transfers[$];
    logic [31:0] counters[EVENTS];
    longint set_edges[3];
    longint clear_edges[3];
  } trace_t;

  trace_t reference;
  trace_t changed;

  // Run one trial from a core reset, with off set and cleared or kept at 0
  task automatic trial(bit switch_off, output trace_t trace);
    logic [31:0] mask;
    logic [42:0] blocks[$];
    longint      load_edge;

    // start at the common phase of both clocks
    mask = switch_off ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
    do begin
      @(negedge clk);
    end while ($time % ALIGN_TIME != 0);
    base = cycle;
    core_reset();
    reg_expect(ADDR_LOOKUP_OFF, 32'h0, "LOOKUP_OFF after a core reset");
    install_hit_lines();
    check_hit_blocks("installed blocks before the traffic", 0);
    $display("lookup off: trial with off %s, installed blocks looked up by cycle %0d",
             switch_off ? "set and cleared" : "kept at 0", cycle - base);

    // write the pairs while lines, regions and lookups stream
    looking = 1;
    pattern_index = 0;
    l2_pattern = 1;
    fork
      fill_stream();
      fetched_stream();
      begin
        wait_cycles(20);
        foreach (pairs[i]) begin
          timed_write(pairs[i].set_address, pairs[i].set_data & mask, load_edge);
          trace.set_edges[i] = load_edge;
          if (pairs[i].repeat_set) begin
            timed_write(pairs[i].set_address, pairs[i].set_data & mask, load_edge);
          end
          if (pairs[i].gap > 0) begin
            reg_expect(pairs[i].set_address, {31'd0, switch_off}, "LOOKUP_OFF under traffic");
            wait_cycles(pairs[i].gap);
          end
          timed_write(pairs[i].clear_address, pairs[i].clear_data & mask, load_edge);
          trace.clear_edges[i] = load_edge;
          $display("lookup off: pair %0d, writes loaded at edges %0d and %0d", i, trace.set_edges[i],
                   trace.clear_edges[i]);
        end
        wait_cycles(30);
        looking = 0;
      end
    join
    wait_cycles(200);
    l2_pattern = 0;

    // look up the stream, the installed and the missing blocks
    for (int index = 0; index < 2 * STREAM_LINES; index++) begin
      blocks.push_back(stream_block(index));
    end
    for (int index = 0; index < 2 * HIT_LINES; index++) begin
      blocks.push_back(hit_block(index));
      blocks.push_back(miss_block(index));
    end
    probe_blocks(blocks);
    wait_cycles(20);

    // read the counters
    for (int i = 0; i < EVENTS; i++) begin
      reg_read(ADDR_COUNTER + 12'(4 * i), trace.counters[i]);
    end
    reg_expect(ADDR_LOOKUP_OFF, 32'h0, "LOOKUP_OFF at the end of a trial");
    trace.responses = responses;
    trace.transfers = transfers;
    $display("lookup off: trial ended at cycle %0d, %0d responses, %0d L2 transfers, %0d installs, %0d drops",
             cycle - base, responses.size(), transfers.size(), trace.counters[EVENT_INSTALLS],
             trace.counters[EVENT_INSTALL_DROPS]);
  endtask

  // Tell whether off applies to the lookup sampled at an edge
  // The response registers load at the third edge after the lookup, with the
  // value that off holds in the cycle before that edge.
  function automatic bit masked_lookup(trace_t trace, longint edge_number);
    foreach (trace.set_edges[i]) begin
      if (edge_number >= trace.set_edges[i] - 2 && edge_number <= trace.clear_edges[i] - 3) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Hold the trial with off kept at 0 to what the interface states
  task automatic check_reference();
    int hits;
    int stream_hits;
    hits = 0;
    stream_hits = 0;
    foreach (reference.responses[i]) begin
      response_t response;
      response = reference.responses[i];
      hits += (response.hit === 1'b1);
      if (is_hit_block(response.block) && !same_fields(response, expected_hit(response.block))) begin
        fail($sformatf("off at 0: block %h answered %s, expected %s", response.block, show(response),
                       show(expected_hit(response.block))));
      end else if (is_miss_block(response.block) && !all_zero(response)) begin
        fail($sformatf("off at 0: missing block %h answered %s", response.block, show(response)));
      end else if (!is_hit_block(response.block) && !is_miss_block(response.block)) begin
        stream_hits += (response.hit === 1'b1);
      end
    end
    if (reference.counters[EVENT_LOOKUPS] != reference.responses.size()) begin
      fail($sformatf("off at 0: EVENT_LOOKUPS reads %0d for %0d responses", reference.counters[EVENT_LOOKUPS],
                     reference.responses.size()));
    end
    if (reference.counters[EVENT_LOOKUP_HITS] != hits) begin
      fail($sformatf("off at 0: EVENT_LOOKUP_HITS reads %0d for %0d responses with lkp_rsp_hit = 1",
                     reference.counters[EVENT_LOOKUP_HITS], hits));
    end
    if (reference.counters[EVENT_FILL_LINES] != HIT_LINES + STREAM_LINES) begin
      fail($sformatf("off at 0: EVENT_FILL_LINES reads %0d, expected %0d", reference.counters[EVENT_FILL_LINES],
                     HIT_LINES + STREAM_LINES));
    end
    if (reference.counters[EVENT_INSTALLS] + reference.counters[EVENT_INSTALL_DROPS] != 2 * (HIT_LINES + STREAM_LINES))
    begin
      fail($sformatf("off at 0: %0d installs and %0d drops for %0d entries", reference.counters[EVENT_INSTALLS],
                     reference.counters[EVENT_INSTALL_DROPS], 2 * (HIT_LINES + STREAM_LINES)));
    end
    if (2 * stream_hits < 2 * STREAM_LINES) begin
      fail($sformatf("off at 0: only %0d of %0d stream blocks hit after the traffic", stream_hits, 2 * STREAM_LINES));
    end
    if (reference.counters[EVENT_TABLE_HITS] == 0 || reference.transfers.size() < 40) begin
      fail($sformatf("off at 0: %0d table hits and %0d L2 transfers, too few to compare replay",
                     reference.counters[EVENT_TABLE_HITS], reference.transfers.size()));
    end
    $display("lookup off: off at 0, %0d responses, %0d with lkp_rsp_hit = 1, %0d of %0d stream blocks found, %0d %s",
             reference.responses.size(), hits, stream_hits, 2 * STREAM_LINES, reference.counters[EVENT_TABLE_HITS],
             "table hits");
  endtask

  // Compare the trial that switched off with the one that kept it at 0
  task automatic check_changed();
    int masked;
    int masked_hits;
    int hits;
    longint first_masked;
    longint last_masked;
    string names[EVENTS] = '{"EVENT_FILL_LINES", "EVENT_INSTALLS", "EVENT_INSTALL_DROPS", "EVENT_LOOKUPS",
                             "EVENT_LOOKUP_HITS", "EVENT_REGION_ENTRIES", "EVENT_REGION_DROPS", "EVENT_TABLE_HITS",
                             "EVENT_REPLAY_DROPS", "EVENT_L2_REQUESTS", "EVENT_L2_FILTERED", "EVENT_MISALIGNED"};

    // check that the writes landed at the same edges
    foreach (changed.set_edges[i]) begin
      if (changed.set_edges[i] != reference.set_edges[i] || changed.clear_edges[i] != reference.clear_edges[i]) begin
        fail($sformatf("pair %0d: writes at edges %0d and %0d, at %0d and %0d with off at 0", i, changed.set_edges[i],
                       changed.clear_edges[i], reference.set_edges[i], reference.clear_edges[i]));
      end
    end

    // hold each response to the window or to the other trial
    if (changed.responses.size() != reference.responses.size()) begin
      fail($sformatf("%0d responses, %0d with off at 0", changed.responses.size(), reference.responses.size()));
      return;
    end
    masked = 0;
    masked_hits = 0;
    hits = 0;
    foreach (changed.responses[i]) begin
      response_t now;
      response_t kept;
      now = changed.responses[i];
      kept = reference.responses[i];
      hits += (now.hit === 1'b1);
      if (now.edge_number != kept.edge_number || now.block !== kept.block) begin
        fail($sformatf("response %0d is of block %h sampled at edge %0d, with off at 0 of %h at %0d", i, now.block,
                       now.edge_number, kept.block, kept.edge_number));
      end else if (masked_lookup(changed, now.edge_number)) begin
        masked++;
        masked_hits += (kept.hit === 1'b1);
        if (!all_zero(now)) begin
          fail($sformatf("lookup of %h sampled at edge %0d answered %s while off was set", now.block,
                         now.edge_number, show(now)));
        end
      end else if (!same_fields(now, kept)) begin
        fail($sformatf("lookup of %h sampled at edge %0d answered %s, with off at 0 %s", now.block, now.edge_number,
                       show(now), show(kept)));
      end
    end

    // require real hits at both ends of each window
    foreach (changed.set_edges[i]) begin
      first_masked = changed.set_edges[i] - 2;
      last_masked = changed.clear_edges[i] - 3;
      foreach (reference.responses[k]) begin
        longint edge_number;
        edge_number = reference.responses[k].edge_number;
        if ((edge_number >= first_masked - 1 && edge_number <= first_masked)
            || (edge_number >= last_masked && edge_number <= last_masked + 1)) begin
          if (reference.responses[k].hit !== 1'b1) begin
            fail($sformatf("pair %0d: the lookup sampled at edge %0d missed with off at 0", i, edge_number));
          end
        end
      end
      $display("lookup off: pair %0d, off applies to the lookups sampled at edges %0d to %0d (responses at %0d to %0d)",
               i, first_masked, last_masked, first_masked + 4, last_masked + 4);
    end

    // compare replay and the counters
    if (changed.transfers.size() != reference.transfers.size()) begin
      fail($sformatf("%0d L2 transfers, %0d with off at 0", changed.transfers.size(), reference.transfers.size()));
    end else begin
      foreach (changed.transfers[i]) begin
        if (changed.transfers[i].edge_number != reference.transfers[i].edge_number
            || changed.transfers[i].address !== reference.transfers[i].address) begin
          fail($sformatf("L2 transfer %0d of %h at edge %0d, with off at 0 of %h at %0d", i,
                         changed.transfers[i].address, changed.transfers[i].edge_number,
                         reference.transfers[i].address, reference.transfers[i].edge_number));
          break;
        end
      end
    end
    for (int i = 0; i < EVENTS; i++) begin
      if (changed.counters[i] !== reference.counters[i]) begin
        fail($sformatf("%s reads %0d, %0d with off at 0", names[i], changed.counters[i], reference.counters[i]));
      end
    end
    if (changed.counters[EVENT_LOOKUP_HITS] != hits + masked_hits) begin
      fail($sformatf("EVENT_LOOKUP_HITS reads %0d for %0d responses with lkp_rsp_hit = 1 and %0d masked hits",
                     changed.counters[EVENT_LOOKUP_HITS], hits, masked_hits));
    end
    if (masked == 0) begin
      fail("no response was masked");
    end
    $display("lookup off: %0d responses masked, %0d of them hits, EVENT_LOOKUP_HITS %0d with lkp_rsp_hit = 1 in %0d",
             masked, masked_hits, changed.counters[EVENT_LOOKUP_HITS], hits);
    $display("lookup off: %0d L2 transfers and all %0d counters equal to the trial with off at 0",
             changed.transfers.size(), EVENTS);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] hits_earlier;
    logic [31:0] hits_later;
    logic [11:0] neighbours[8];
    int          waited;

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
      reg_read(ADDR_STATUS, status);
      waited++;
    end while (status[1] !== 1'b1 && waited < 100);
    if (status[1] !== 1'b1) begin
      fail("clear after reset never finished");
    end
    $display("lookup off: clear done at cycle %0d", cycle);

    // Check the reset value, the field and the ignored bits
    reg_expect(ADDR_LOOKUP_OFF, 32'h0, "LOOKUP_OFF after power-on");
    reg_write(ADDR_LOOKUP_OFF, 32'h1);
    reg_expect(ADDR_LOOKUP_OFF, 32'h1, "LOOKUP_OFF after a write of 1");
    reg_write(ADDR_LOOKUP_OFF, 32'h0);
    reg_expect(ADDR_LOOKUP_OFF, 32'h0, "LOOKUP_OFF after a write of 0");
    reg_write(ADDR_LOOKUP_OFF, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOOKUP_OFF, 32'h1, "LOOKUP_OFF after a write of all ones");
    reg_write(ADDR_LOOKUP_OFF, 32'hFFFF_FFFE);
    reg_expect(ADDR_LOOKUP_OFF, 32'h0, "LOOKUP_OFF after a write of all ones but bit 0");
    reg_write(ADDR_LOOKUP_OFF + 12'h2, 32'h1);
    reg_expect(ADDR_LOOKUP_OFF + 12'h1, 32'h1, "LOOKUP_OFF written through byte address 0x022");

    // Check the neighbours one address bit away
    neighbours = '{12'h024, 12'h028, 12'h030, 12'h0A0, 12'h120, 12'h220, 12'h420, 12'h820};
    foreach (neighbours[i]) begin
      reg_expect(neighbours[i], 32'h0, "unlisted beside LOOKUP_OFF");
      reg_write(neighbours[i], 32'h0);
    end
    reg_expect(ADDR_LOOKUP_OFF, 32'h1, "LOOKUP_OFF after writes to other words");
    reg_expect(ADDR_CONTROL, 32'h7, "CONTROL beside LOOKUP_OFF");
    reg_expect(ADDR_INSTALL_WAIT, 32'd8, "INSTALL_WAIT beside LOOKUP_OFF");
    reg_expect(ADDR_REPLAY_MIN, 32'd1, "REPLAY_MIN beside LOOKUP_OFF");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS beside LOOKUP_OFF");
    reg_expect(ADDR_L2_GAP, 32'h0, "L2_GAP beside LOOKUP_OFF");
    reg_write(ADDR_LOOKUP_OFF, 32'h0);
    $display("lookup off: reset value, field, ignored bits and %0d neighbours checked at cycle %0d",
             $size(neighbours), cycle);

    // Run the trials, off kept at 0 and then set and cleared
    trial(0, reference);
    check_reference();
    trial(1, changed);
    check_changed();

    // Set off over installed entries, then reset the core
    install_hit_lines();
    check_hit_blocks("installed blocks with off at 0", 0);
    reg_write(ADDR_LOOKUP_OFF, 32'h1);
    reg_expect(ADDR_LOOKUP_OFF, 32'h1, "LOOKUP_OFF before a core reset");
    reg_read(ADDR_COUNTER + 12'(4 * EVENT_LOOKUP_HITS), hits_earlier);
    check_hit_blocks("installed blocks with off set", 1);
    wait_cycles(8);
    reg_read(ADDR_COUNTER + 12'(4 * EVENT_LOOKUP_HITS), hits_later);
    if (hits_later - hits_earlier != 2 * HIT_LINES) begin
      fail($sformatf("EVENT_LOOKUP_HITS rose by %0d over %0d masked hits", hits_later - hits_earlier, 2 * HIT_LINES));
    end
    $display("lookup off: %0d installed blocks looked up with off set, EVENT_LOOKUP_HITS rose by %0d", 2 * HIT_LINES,
             hits_later - hits_earlier);
    core_reset();
    reg_expect(ADDR_LOOKUP_OFF, 32'h0, "LOOKUP_OFF after a core reset with off set");
    install_hit_lines();
    check_hit_blocks("installed blocks after a core reset with off set", 0);
    $display("lookup off: core reset with off set, blocks installed after it looked up by cycle %0d", cycle);

    // Report the verdict
    $display("lookup off: %0d errors", errors);
    if (errors == 0) begin
      $display("lookup off: PASS");
      $finish;
    end
    $display("lookup off: FAIL");
    $fatal(1, "lookup off: %0d errors", errors);
  end

endmodule
