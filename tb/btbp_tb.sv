// Comrie-BTBP top-level testbench

`timescale 1ps / 1ps

module btbp_tb;

  import btbp_pkg::*;
  import btbp_model_pkg::*;

  // Table reads and replay scans are over within these many cycles; the
  // fetched stream holds back region entries that could depend on them.
  localparam longint FETCH_GAP = 16;
  localparam longint REPLAY_SETTLE = 48;
  localparam longint CLEAR_CYCLES = 256;

  typedef struct {
    logic [47:0] address;
    logic [2:0] way;
    logic [511:0] data;
  } fill_item_t;

  typedef struct {
    longint sample;
    logic [42:0] block;
    bit must;
    bit force_miss;
    bit probe;
  } lookup_record_t;

  // clocks, resets and ports
  // Both clocks start low without an edge at time 0.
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

  // run state
  string test_name;
  btbp_model model;
  int errors;
  longint cycle;
  longint cfg_cycle;
  logic [63:0] drive_state;
  logic [63:0] test_state;

  // traffic knobs
  int fill_rate;
  bit fill_auto;
  bit fill_misaligned;
  int branch_percent;
  fill_item_t fill_script [$];
  int lookup_rate;
  bit lookup_auto;
  int lookup_bank;
  bit lookup_force_miss;
  bit lookup_probe;
  bit lookup_fixed_on;
  logic [42:0] lookup_fixed_block;
  lookup_result_t probe_results [$];
  logic [42:0] lookup_script [$];
  int fetched_rate;
  bit fetched_auto;
  bit fetched_counts;
  logic [41:0] fetched_script [$];
  logic [41:0] fetched_on_ready;
  bit fetched_on_ready_valid;
  logic [36:0] region_pool [$];
  int l2_ready_rate;

  // address space of generated code
  logic [31:0] code_tags [$];
  int code_span;
  logic [41:0] code_line;
  logic [42:0] recent_blocks [$];
  bit filled_blocks [logic [42:0]];
  logic [42:0] stale_blocks [$];

  // driver state
  bit fill_holding;
  fill_item_t fill_current;
  logic [36:0] fetch_region;
  lookup_record_t lookups_pending [$];
  bit l2_waiting;
  logic [41:0] l2_waiting_addr;
  int core_reset_count;
  bit trace;
  logic [36:0] gap_regions [$];
  int gap_next;
  bit gap_supply;
  longint l2_watch_from;
  longint l2_watch_load;

  // reset bookkeeping (clk edges)
  longint reset_assert;
  longint reset_release;
  longint ready_rise;
  bit core_in_reset;
  int core_reset_command;
  longint mbist_rise;
  longint mbist_done_edge;

  // observed events since the last counter clear
  longint fill_transfers;
  longint lookups_sampled;
  longint lookup_hits;
  longint l2_transfers;
  longint window_start;
  longint window_end;
  longint window_lines;
  int unsigned base_writes;
  int unsigned base_drops;
  int unsigned base_entries;
  int unsigned base_table_hits;
  int unsigned base_filtered;
  int unsigned base_fill_lines;
  int unsigned base_misaligned;
  int unsigned base_uncertain;
  int unsigned base_replay_drops;
  bit replay_gate;
  logic [36:0] watch_region;
  int watch_count;
  longint watch_first;
  longint watch_last;
  bit footprint_loose;
  int filler_count;
  int held_busy_table;
  int held_fresh_victim;
  int held_replays;

  // register port state
  bit cfg_abort;
  int ack_rises;
  logic ack_previous;
  logic req_previous;
  logic [31:0] rdata_previous;
  longint cfg_reset_assert;
  bit cfg_in_reset;
  logic [31:0] shadow_control;
  logic [31:0] shadow_wait;
  logic [31:0] shadow_replay_min;
  longint gap_write_first;
  longint gap_write_last;

  // L2 request spacing
  bit l2_valid_previous;
  bit l2_ready_previous;
  bit l2_exact;
  bit l2_pair_clean;
  longint l2_last_transfer;
  longint l2_last_load;
  longint l2_transfer_total;
  longint l2_loads_checked;
  longint l2_loads_gapped;
  longint l2_loads_exact;
  longint l2_write_waits;
  longint l2_reset_ready;
  longint l2_least_gapped;
  int l2_burst_pairs;
  longint l2_burst_least;
  int l2_burst_at_gap;
  longint fetched_last_edge;

  // Report one failure. Verilator stops at its first $error, so there the
  // failures are listed and one $error follows the verdict.
  task automatic fail(string message);
    errors++;
`ifdef VERILATOR
    $display("%%Error: [cycle %0d] %s", cycle, message);
`else
    $error("[cycle %0d] %s", cycle, message);
`endif
  endtask

  task automatic finish_run();
    $display("%s: region entries held back %0d times for a busy table, %0d for a fresh victim, %0d for queued replays",
             test_name, held_busy_table, held_fresh_victim, held_replays);
    $display("%s: L2 spacing checked at %0d loads, %0d under a gap, %0d judged exactly, %0d waits during an L2_GAP write",
             test_name, l2_loads_checked, l2_loads_gapped, l2_loads_exact, l2_write_waits);
    if (lookups_pending.size() > 0 && lookups_pending[0].must && lookups_pending[0].sample + 4 < cycle) begin
      fail("lookup left without a response");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
`ifdef VERILATOR
      $error("%s failed with %0d errors", test_name, errors);
`endif
      $finish;
    end
  endtask

  // xorshift generator, one state per process
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  function automatic int unsigned drive_below(int unsigned bound);
    return next_random(drive_state) % bound;
  endfunction

  function automatic bit drive_chance(int percent);
    return int'(drive_below(100)) < percent;
  endfunction

  function automatic int unsigned test_below(int unsigned bound);
    return next_random(test_state) % bound;
  endfunction

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(period_ps - high_ps);
      clk = 1'b1;
      #(high_ps);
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

  // Instruction of one form with random fields. Forms 0 to 13 are branches,
  // 14 and up are encodings next to a branch that are not one.
  function automatic logic [31:0] make_form(int form, inout logic [63:0] state);
    logic [31:0] r;
    logic [31:0] s;
    logic [3:0] opc;
    logic [5:0] op3;
    logic [4:0] field;
    r = next_random(state);
    s = next_random(state);
    case (form)
      0: return {6'b000101, r[25:0]};
      1: return {6'b100101, r[25:0]};
      2: return {8'h54, r[23:5], 1'b0, r[3:0]};
      3: return {8'h54, r[23:5], 1'b1, r[3:0]};
      4: return {r[31], 6'b011010, r[24:0]};
      5: return {r[31], 6'b011011, r[24:0]};
      6: return {7'b1101011, 4'b0010, 5'b11111, 6'd0, r[9:5], 5'd0};
      7: return {7'b1101011, 4'b0010, 5'b11111, 5'b00001, r[0], 5'b11111, 5'b11111};
      8: return {7'b1101011, 4'b0000, 5'b11111, 6'd0, r[9:5], 5'd0};
      9: return {7'b1101011, 4'b0000, 5'b11111, 5'b00001, r[0], r[9:5], 5'b11111};
      10: return {7'b1101011, 4'b0001, 5'b11111, 6'd0, r[9:5], 5'd0};
      11: return {7'b1101011, 4'b0001, 5'b11111, 5'b00001, r[0], r[9:5], 5'b11111};
      12: return {7'b1101011, 4'b1000, 5'b11111, 5'b00001, r[0], r[9:5], r[4:0]};
      13: return {7'b1101011, 4'b1001, 5'b11111, 5'b00001, r[0], r[9:5], r[4:0]};
      14: begin
        case (s[3:0] % 11)
          0: opc = 4'b0011;
          1: opc = 4'b0100;
          2: opc = 4'b0101;
          3: opc = 4'b0110;
          4: opc = 4'b0111;
          5: opc = 4'b1010;
          6: opc = 4'b1011;
          7: opc = 4'b1100;
          8: opc = 4'b1101;
          9: opc = 4'b1110;
          default: opc = 4'b1111;
        endcase
        return {7'b1101011, opc, 5'b11111, r[15:0]};
      end
      15: begin
        field = (r[4:0] == 5'd0) ? 5'd1 : r[4:0];
        opc = (s[1:0] == 2'd3) ? 4'b0000 : {2'b00, s[1:0]};
        return {7'b1101011, opc, 5'b11111, 6'd0, r[9:5], field};
      end
      16: begin
        field = (r[20:16] == 5'b11111) ? 5'b11110 : r[20:16];
        case (s[2:0] % 5)
          0: opc = 4'b0000;
          1: opc = 4'b0001;
          2: opc = 4'b0010;
          3: opc = 4'b1000;
          default: opc = 4'b1001;
        endcase
        return {7'b1101011, opc, field, r[15:0]};
      end
      17: begin
        field = (r[9:5] == 5'b11111) ? 5'b11110 : r[9:5];
        return {7'b1101011, 4'b0010, 5'b11111, 5'b00001, r[0], field, 5'b11111};
      end
      18: begin
        op3 = r[15:10];
        if (op3[5:1] == 5'b00001) begin
          op3[5] = 1'b1;
        end
        return {7'b1101011, 3'b100, s[0], 5'b11111, op3, r[9:0]};
      end
      19: begin
        opc = (s[1:0] == 2'd3) ? 4'b0000 : {2'b00, s[1:0]};
        return {7'b1101011, opc, 5'b11111, 6'b000001, r[9:5], (s[2] ? 5'd0 : 5'b11111)};
      end
      20: begin
        case (s[1:0])
          0: return {6'b000100, r[25:0]};
          1: return {6'b100100, r[25:0]};
          2: return {6'b000111, r[25:0]};
          default: return {6'b100111, r[25:0]};
        endcase
      end
      21: begin
        case (s[1:0])
          0: return {8'h55, r[23:0]};
          1: return {8'h56, r[23:0]};
          2: return {8'h53, r[23:0]};
          default: return {8'h74, r[23:0]};
        endcase
      end
      default: begin
        case (s[1:0])
          0: return {r[31], 6'b011001, r[24:0]};
          1: return {r[31], 6'b011100, r[24:0]};
          2: return {r[31], 6'b011110, r[24:0]};
          default: return {r[31], 6'b111010, r[24:0]};
        endcase
      end
    endcase
  endfunction

  // Kind a form must decode to.
  function automatic logic [2:0] form_kind(int form);
    case (form)
      0: return KIND_JUMP;
      1: return KIND_CALL;
      2, 3, 4, 5: return KIND_COND;
      6, 7: return KIND_RETURN;
      8, 9, 12: return KIND_INDIRECT;
      10, 11, 13: return KIND_INDIRECT_CALL;
      default: return KIND_NONE;
    endcase
  endfunction

  function automatic logic [31:0] make_plain(inout logic [63:0] state);
    logic [31:0] word;
    word = next_random(state);
    if (btbp_slot_decoder::kind(word) != KIND_NONE) begin
      word = 32'hD503201F;
    end
    return word;
  endfunction

  // One random call per statement, since argument order is free.
  function automatic logic [511:0] make_code(int percent, inout logic [63:0] state);
    logic [511:0] data;
    int form;
    for (int slot = 0; slot < 16; slot++) begin
      if (int'(next_random(state) % 100) < percent) begin
        form = int'(next_random(state) % 23);
        data[32 * slot +: 32] = make_form(form, state);
      end
      else begin
        data[32 * slot +: 32] = make_plain(state);
      end
    end
    return data;
  endfunction

  function automatic logic [41:0] random_code_line(inout logic [63:0] state);
    logic [31:0] upper;
    logic [9:0] lower;
    upper = code_tags[next_random(state) % code_tags.size()];
    lower = 10'(next_random(state) % code_span);
    return {upper, lower};
  endfunction

  // Next line of the generated instruction stream.
  function automatic fill_item_t make_line();
    fill_item_t item;
    if (drive_chance(12) || code_line[9:0] + 1 >= code_span) begin
      code_line = random_code_line(drive_state);
    end
    else begin
      code_line = code_line + 1;
    end
    item.address = {code_line, 6'd0};
    if (fill_misaligned && drive_chance(20)) begin
      item.address[5:0] = 6'(1 + drive_below(63));
    end
    item.way = 3'(drive_below(8));
    item.data = make_code(branch_percent, drive_state);
    return item;
  endfunction

  function automatic logic [42:0] pick_lookup();
    int unsigned roll;
    int unsigned depth;
    logic [42:0] block;
    roll = drive_below(100);
    depth = recent_blocks.size();
    if (depth == 0 || roll < 25) begin
      block[0] = 1'(drive_below(2));
      block[42:1] = random_code_line(drive_state);
    end
    else if (roll < 65) begin
      block = recent_blocks[depth - 1 - drive_below((depth < 32) ? depth : 32)];
    end
    else begin
      block = recent_blocks[drive_below(depth)];
    end
    if (lookup_bank >= 0) begin
      block[2:0] = 3'(lookup_bank);
    end
    return block;
  endfunction

  // A region entry is sent only when its outcome cannot depend on table timing.
  function automatic bit footprint_active();
    return fetched_counts && shadow_control[1];
  endfunction

  function automatic bit entry_safe(logic [41:0] line, longint edge_number);
    if (footprint_loose || !footprint_active() || !model.footprint.is_entry(line)) begin
      return 1'b1;
    end
    if (model.footprint.entries_since(edge_number - FETCH_GAP) > 1) begin
      held_busy_table++;
      return 1'b0;
    end
    if (model.footprint.victim_allocated_since(edge_number - FETCH_GAP)) begin
      held_fresh_victim++;
      return 1'b0;
    end
    if (replay_gate && model.footprint.would_hit(line) &&
        model.footprint.replays_outstanding(edge_number, REPLAY_SETTLE) > 2) begin
      held_replays++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit pick_fetched(longint edge_number, output logic [41:0] line);
    logic [36:0] region;
    line = {fetch_region, 5'(drive_below(32))};
    if (drive_chance(85) && !model.footprint.is_entry(line)) begin
      return 1'b1;
    end
    region = region_pool[drive_below(region_pool.size())];
    line = {region, 5'(drive_below(32))};
    if (entry_safe(line, edge_number)) begin
      fetch_region = region;
      return 1'b1;
    end
    line = {fetch_region, 5'(drive_below(32))};
    return !model.footprint.is_entry(line);
  endfunction

  function automatic lookup_result_t port_result();
    lookup_result_t seen;
    seen.hit = lkp_rsp_hit;
    seen.way = lkp_rsp_way;
    seen.more = lkp_rsp_more;
    seen.br0 = {lkp_rsp_br0_type, lkp_rsp_br0_offset, lkp_rsp_br0_target};
    seen.br1 = {lkp_rsp_br1_type, lkp_rsp_br1_offset, lkp_rsp_br1_target};
    return seen;
  endfunction

  function automatic string result_text(lookup_result_t result);
    return $sformatf("hit %0d way %0d more %0d br0 %0d/%0d/%h br1 %0d/%0d/%h", result.hit, result.way,
                     result.more, result.br0.kind, result.br0.offset, result.br0.target, result.br1.kind,
                     result.br1.offset, result.br1.target);
  endfunction

  function automatic bit lookup_must(longint sample);
    if (reset_assert < 0 || sample < reset_assert - 1) begin
      return 1'b1;
    end
    return reset_release >= 0 && reset_release > reset_assert && sample >= reset_release + 3;
  endfunction

  // Logic reset takes effect: the model starts over.
  task automatic model_reset();
    model.reset();
    shadow_control = 32'h7;
    shadow_wait = 32'd8;
    shadow_replay_min = 32'd1;
    recent_blocks.delete();
    filled_blocks.delete();
    fill_transfers = 0;
    lookups_sampled = 0;
    lookup_hits = 0;
    l2_transfers = 0;
    base_writes = 0;
    base_drops = 0;
    base_entries = 0;
    base_table_hits = 0;
    base_filtered = 0;
    base_fill_lines = 0;
    base_misaligned = 0;
    base_uncertain = 0;
    base_replay_drops = 0;
  endtask

  // A line is loaded into the request flops at an edge when l2_req_valid
  // rises after it, or stays high after a transfer at it.
  task automatic check_l2_load(longint load_edge);
    bit loaded;
    bit due;
    string what;
    loaded = l2_req_valid === 1'b1 && (!l2_valid_previous || l2_ready_previous);
    if (loaded) begin
      l2_loads_checked++;
      l2_last_load = load_edge;
      if (l2_watch_load < 0 && load_edge >= l2_watch_from) begin
        l2_watch_load = load_edge;
      end
      if (model.l2_gap.most(load_edge) > 0) begin
        l2_loads_gapped++;
      end
      if (!model.l2_gap.load_allowed(load_edge)) begin
        fail($sformatf("L2 request loaded at edge %0d, %0d after the transfer at %0d, with L2_GAP at least %0d",
                       load_edge, load_edge - model.l2_gap.last_transfer, model.l2_gap.last_transfer,
                       model.l2_gap.least(load_edge)));
      end
    end

    // exact load edge with lines waiting
    if (l2_exact && model.footprint.expected_l2.size() > 0 && model.l2_gap.known(load_edge)) begin
      due = model.l2_gap.load_due(load_edge, l2_valid_previous, l2_ready_previous);
      l2_loads_exact++;
      if (due != loaded) begin
        what = "not loaded";
        if (loaded) begin
          what = "loaded early";
        end
        fail($sformatf("L2 request %s at edge %0d with lines waiting, L2_GAP %0d, last transfer at %0d", what,
                       load_edge, model.l2_gap.least(load_edge), model.l2_gap.last_transfer));
      end
    end
  endtask

  // Record a transfer and the spacing from the one before.
  function automatic void l2_transfer_spacing(longint edge_number);
    longint spacing;
    longint gap;
    spacing = edge_number - model.l2_gap.last_transfer;
    gap = model.l2_gap.least(edge_number);
    if (model.l2_gap.last_transfer >= 0 && l2_pair_clean) begin
      if (gap > 0 && (l2_least_gapped < 0 || spacing < l2_least_gapped)) begin
        l2_least_gapped = spacing;
      end
      l2_burst_pairs++;
      if (l2_burst_least < 0 || spacing < l2_burst_least) begin
        l2_burst_least = spacing;
      end
      if (spacing == gap + 1) begin
        l2_burst_at_gap++;
      end
    end
    model.l2_gap.transfer(edge_number);
    l2_pair_clean = 1;
    l2_last_transfer = edge_number;
    l2_transfer_total++;
  endfunction

  // Drive inputs for the next edge and check what it will sample.
  always @(negedge clk) begin
    longint edge_number;
    lookup_result_t seen;
    lookup_result_t expected;
    lookup_record_t record;
    logic [41:0] line;
    logic [41:0] wanted;
    bit found;

    edge_number = cycle + 1;

    // reset pin
    if (core_reset_command == 1) begin
      rst_n = 1'b0;
      core_reset_count++;
      reset_assert = edge_number;
      reset_release = -1;
      ready_rise = -1;
      core_in_reset = 1;
      foreach (lookups_pending[i]) begin
        if (lookups_pending[i].sample >= reset_assert - 1) begin
          lookups_pending[i].must = 0;
        end
      end
    end
    else if (core_reset_command == 2) begin
      rst_n = 1'b1;
      reset_release = edge_number;
    end
    core_reset_command = 0;
    if (core_in_reset && edge_number == reset_assert + 3) begin
      model_reset();
    end
    if (core_in_reset && edge_number >= reset_assert + 2) begin
      fetched_counts = 0;
    end

    // ports closed by the reset
    if (core_in_reset && reset_assert >= 0 && edge_number >= reset_assert + 4) begin
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b mbist_fail %b in core reset", mbist_done, mbist_fail));
      end
    end
    if (reset_assert >= 0 && edge_number >= reset_assert + 3) begin
      if (reset_release < 0 || edge_number <= reset_release + 6) begin
        if (lkp_rsp_valid !== 1'b0 || l2_req_valid !== 1'b0) begin
          fail($sformatf("lkp_rsp_valid %b l2_req_valid %b at edge %0d, reset asserted at %0d",
                         lkp_rsp_valid, l2_req_valid, edge_number, reset_assert));
        end
      end
      if (reset_release < 0 || edge_number <= reset_release + 2 + CLEAR_CYCLES) begin
        if (fill_ready !== 1'b0) begin
          fail($sformatf("fill_ready %b at edge %0d, reset asserted at %0d released at %0d", fill_ready,
                         edge_number, reset_assert, reset_release));
        end
      end
      else if (ready_rise < 0 && fill_ready === 1'b1) begin
        ready_rise = edge_number;
        core_in_reset = 0;
        fetched_counts = 1;
        if (fetched_on_ready_valid) begin
          fetched_script.push_front(fetched_on_ready);
          fetched_on_ready_valid = 0;
        end
      end
      else if (ready_rise < 0 && edge_number > reset_release + 300) begin
        fail("fill_ready did not rise after the clear");
        ready_rise = edge_number;
        core_in_reset = 0;
      end
    end

    // fill port
    if (!fill_holding) begin
      if (fill_script.size() > 0 && drive_chance(fill_rate)) begin
        fill_current = fill_script.pop_front();
        fill_holding = 1;
      end
      else if (fill_auto && fill_script.size() == 0 && drive_chance(fill_rate)) begin
        fill_current = make_line();
        fill_holding = 1;
      end
    end
    fill_valid = fill_holding;
    fill_addr = fill_current.address;
    fill_way = fill_current.way;
    fill_data = fill_current.data;

    // lookup port
    lkp_valid = 1'b0;
    if (lookup_script.size() > 0) begin
      lkp_valid = 1'b1;
      lkp_addr = lookup_script.pop_front();
    end
    else if (lookup_fixed_on) begin
      lkp_valid = 1'b1;
      lkp_addr = lookup_fixed_block;
    end
    else if (lookup_auto && drive_chance(lookup_rate)) begin
      lkp_valid = 1'b1;
      lkp_addr = pick_lookup();
    end

    // fetched-line port
    fetched_valid = 1'b0;
    if (fetched_script.size() > 0) begin
      if (entry_safe(fetched_script[0], edge_number)) begin
        fetched_valid = 1'b1;
        fetched_addr = fetched_script.pop_front();
      end
    end
    else if (fetched_auto && region_pool.size() > 0 && drive_chance(fetched_rate)) begin
      if (pick_fetched(edge_number, line)) begin
        fetched_valid = 1'b1;
        fetched_addr = line;
      end
    end

    // L2 port
    l2_req_ready = drive_chance(l2_ready_rate);

    // arrays busy in MBIST
    if (mbist_rise >= 0 && edge_number > mbist_rise + 8 && mbist_done_edge < 0 && fill_ready !== 1'b0) begin
      fail("fill_ready high during MBIST");
    end

    // fill transfer
    if (trace) begin
      $display("edge %0d fill %b/%b lkp %b/%b fetched %b l2 %b/%b %h", edge_number, fill_valid, fill_ready, lkp_valid,
               lkp_rsp_valid, fetched_valid, l2_req_valid, l2_req_ready, l2_req_addr);
    end
    if (fill_valid && fill_ready === 1'b1) begin
      fill_holding = 0;
      fill_transfers++;
      if (edge_number >= window_start && edge_number < window_end) begin
        window_lines++;
      end
      model.fill(fill_current.address, fill_current.way, fill_current.data, edge_number);
      for (int half = 0; half < 2; half++) begin
        recent_blocks.push_back({fill_current.address[47:6], 1'(half)});
        filled_blocks[{fill_current.address[47:6], 1'(half)}] = 1;
      end
      while (recent_blocks.size() > 512) begin
        void'(recent_blocks.pop_front());
      end
    end

    if (fetched_valid) begin
      fetched_last_edge = edge_number;
    end

    // lookup sampled
    if (lkp_valid) begin
      record.sample = edge_number;
      record.block = lkp_addr;
      record.must = lookup_must(edge_number);
      record.force_miss = lookup_force_miss;
      record.probe = lookup_probe;
      lookups_pending.push_back(record);
      if (record.must) begin
        lookups_sampled++;
      end
    end

    // lookup response, four edges after the sample
    while (lookups_pending.size() > 0 && lookups_pending[0].sample < edge_number - 4) begin
      record = lookups_pending.pop_front();
      if (record.must) begin
        fail($sformatf("no response to the lookup of %h sampled at edge %0d", record.block, record.sample));
      end
    end
    found = 0;
    if (lookups_pending.size() > 0 && lookups_pending[0].sample == edge_number - 4) begin
      record = lookups_pending.pop_front();
      found = 1;
    end
    if (lkp_rsp_valid === 1'b1 && edge_number >= 4) begin
      if (!found) begin
        fail($sformatf("response at edge %0d without a lookup four edges before", edge_number));
      end
      else begin
        seen = port_result();
        if (seen.hit) begin
          lookup_hits++;
        end
        if (record.probe) begin
          probe_results.push_back(seen);
        end
        else if (record.force_miss) begin
          expected = '0;
          if (seen != expected) begin
            fail($sformatf("lookup %h at edge %0d while arrays busy: %s", record.block, record.sample,
                           result_text(seen)));
          end
        end
        else if (!model.buffer.check(record.block, record.sample, seen, expected)) begin
          fail($sformatf("lookup %h at edge %0d: seen %s, expected %s", record.block, record.sample,
                         result_text(seen), result_text(expected)));
        end
      end
    end
    else if (lkp_rsp_valid !== 1'b0 && !(core_in_reset && edge_number < reset_assert + 3)) begin
      fail($sformatf("lkp_rsp_valid is %b", lkp_rsp_valid));
    end
    else if (found && record.must) begin
      fail($sformatf("no response to the lookup of %h sampled at edge %0d", record.block, record.sample));
    end

    // fetched line sampled
    if (fetched_valid && footprint_active() && !footprint_loose) begin
      model.footprint.fetched(fetched_addr, edge_number);
    end

    // L2 request spacing at the edge before
    if (core_in_reset && reset_assert >= 0 && edge_number >= reset_assert + 3) begin
      if (l2_req_ready && (reset_release < 0 || edge_number <= reset_release + 2)) begin
        l2_reset_ready++;
      end
      if (l2_req_ready && l2_req_valid !== 1'b0) begin
        fail($sformatf("L2 request offered at edge %0d in a core reset or the clear after it", edge_number));
      end
    end
    else if (edge_number >= 6) begin
      check_l2_load(edge_number - 1);
    end
    if (!model.l2_gap.known(edge_number)) begin
      l2_pair_clean = 0;
    end
    if (l2_req_valid === 1'b1 && !l2_req_ready && model.l2_gap.writing && edge_number >= gap_write_first) begin
      l2_write_waits++;
    end

    // L2 request held until it transfers
    if (l2_waiting && !(core_in_reset && edge_number >= reset_assert + 3)) begin
      if (l2_req_valid !== 1'b1 || l2_req_addr !== l2_waiting_addr) begin
        fail($sformatf("L2 request %h withdrawn or changed before it transferred", l2_waiting_addr));
      end
    end
    l2_waiting = (l2_req_valid === 1'b1) && !l2_req_ready && edge_number >= 4;
    l2_waiting_addr = l2_req_addr;

    // L2 transfer, judged once the power-up reset has cleared the port
    if (l2_req_valid === 1'b1 && l2_req_ready && edge_number >= 4) begin
      l2_transfers++;
      l2_transfer_spacing(edge_number);
      if (l2_req_addr[41:5] == watch_region) begin
        if (watch_count == 0) begin
          watch_first = edge_number;
        end
        watch_last = edge_number;
        watch_count++;
      end
      if (!footprint_loose && !model.footprint.l2_transfer(l2_req_addr, wanted)) begin
        fail($sformatf("L2 request %h, expected %h (%0d left)", l2_req_addr, wanted,
                       model.footprint.expected_l2.size()));
      end
    end
    l2_valid_previous = (l2_req_valid === 1'b1);
    l2_ready_previous = l2_req_ready;
  end

  // Outputs come from flops, so nothing may move between a rising edge and
  // the next falling edge, where the bench changes the inputs.
  logic [173:0] clk_outputs;
  logic cfg_output;

  function automatic logic [173:0] sample_outputs();
    return {fill_ready, lkp_rsp_valid, lkp_rsp_hit, lkp_rsp_way, lkp_rsp_more, lkp_rsp_br0_type, lkp_rsp_br0_offset,
            lkp_rsp_br0_target, lkp_rsp_br1_type, lkp_rsp_br1_offset, lkp_rsp_br1_target, l2_req_valid, l2_req_addr,
            mbist_done, mbist_fail};
  endfunction

  always @(posedge clk) begin
    #100;
    clk_outputs = sample_outputs();
  end

  always @(negedge clk) begin
    #100;
    if (cycle > 8 && sample_outputs() !== clk_outputs) begin
      fail("a clk-domain output changed after a falling edge");
    end
  end

  always @(posedge cfg_clk) begin
    #100;
    cfg_output = reg_ack;
  end

  always @(negedge cfg_clk) begin
    #100;
    if (cfg_cycle > 4 && reg_ack !== cfg_output) begin
      fail("reg_ack changed after a falling edge of cfg_clk");
    end
  end

  // Count acknowledges per request on the register port.
  always @(posedge cfg_clk) begin
    if (reg_req === 1'b1 && req_previous !== 1'b1) begin
      ack_rises = 0;
    end
    if (reg_ack === 1'b1 && ack_previous !== 1'b1) begin
      ack_rises++;
      if (req_previous !== 1'b1 && !cfg_in_reset) begin
        fail("reg_ack rose without a request");
      end
      if (ack_rises > 1) begin
        fail("second acknowledge for one request");
      end
    end
    if (cfg_reset_assert >= 0 && cfg_in_reset && cfg_cycle + 1 >= cfg_reset_assert + 3 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b at cfg edge %0d, configuration reset asserted at %0d", reg_ack, cfg_cycle + 1,
                     cfg_reset_assert));
    end
    if (reg_ack === 1'b1 && ack_previous === 1'b1 && reg_wr === 1'b0 && reg_rdata !== rdata_previous) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    ack_previous = reg_ack;
    req_previous = reg_req;
    rdata_previous = reg_rdata;
  end

  // One register transfer, four-phase.
  task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] value, output bit done);
    int waited;
    int resets;
    bit timed;
    bit gap;
    done = 0;
    value = '0;
    @(negedge cfg_clk);
    if (cfg_abort) begin
      return;
    end
    resets = core_reset_count;
    timed = !core_in_reset && !cfg_in_reset;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // A write of L2_GAP is in force from the third clk edge after this one
    // at the earliest, past two synchronizer flops and the access, and from
    // the edge after the acknowledge at the latest.
    gap = write && address[11:2] == 10'h005;
    if (gap) begin
      gap_write_first = cycle + 4;
      gap_write_last = -1;
      model.l2_gap.write_begin(longint'(data[3:0]), gap_write_first);
    end
    waited = 0;
    while (reg_ack !== 1'b1 && !cfg_abort) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("register transfer at %h got no acknowledge", address));
        reg_req = 1'b0;
        if (gap) begin
          model.l2_gap.write_end(cycle, 0);
        end
        return;
      end
    end
    if (cfg_abort) begin
      reg_req = 1'b0;
      if (gap) begin
        model.l2_gap.write_end(cycle + 20, 0);
      end
      return;
    end
    if (gap) begin
      gap_write_last = cycle;
      model.l2_gap.write_end(gap_write_last, 1);
    end
    if (timed && resets == core_reset_count && !core_in_reset && waited > 8) begin
      fail($sformatf("reg_ack for %h rose %0d cfg_clk cycles after the request", address, waited));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && !cfg_abort) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("reg_ack stayed high after the request at %h fell", address));
        return;
      end
    end
    if (timed && resets == core_reset_count && !core_in_reset && waited > 8) begin
      fail($sformatf("reg_ack for %h fell %0d cfg_clk cycles after the request", address, waited));
    end
    done = 1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit done;
    reg_transfer(1'b1, address, data, value, done);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit done;
    reg_transfer(1'b0, address, 32'h0, value, done);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Both resets from power-up, then wait for the clear.
  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_assert = 1;
    reset_release = -1;
    core_in_reset = 1;
    cfg_in_reset = 1;
    cfg_reset_assert = -1;
    repeat (12) @(posedge clk);

    // Hold the configuration reset for six of its own edges, since flops
    // start at random in netlist runs and need the whole synchronizer.
    repeat (6) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_in_reset = 0;
    @(posedge clk);
    core_reset_command = 2;

    // Look up during the clear, where unwritten words must not answer. The
    // registers run reads the counters at their reset values instead.
    if (test_name != "registers") begin
      for (int i = 0; i < 300; i++) begin
        lookup_script.push_back({random_code_line(test_state), 1'b0});
      end
    end
    wait_clear();
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (core_in_reset && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (core_in_reset) begin
      fail("clear after reset never finished");
    end
    fetched_counts = 1;
  endtask

  // Stop generated traffic and let everything drain.
  task automatic quiesce(int cycles);
    int waited;
    fill_auto = 0;
    lookup_auto = 0;
    fetched_auto = 0;
    while (fill_script.size() > 0 || lookup_script.size() > 0 || fetched_script.size() > 0 || fill_holding) begin
      @(posedge clk);
    end
    l2_ready_rate = 100;
    wait_cycles(cycles);
    waited = 0;
    while (model.footprint.expected_l2.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (model.footprint.expected_l2.size() > 0) begin
      fail($sformatf("%0d expected L2 requests never came", model.footprint.expected_l2.size()));
      model.footprint.expected_l2.delete();
    end
  endtask

  // Look up blocks after everything was written; one answer is right.
  task automatic sweep(int limit);
    logic [42:0] blocks [$];
    int count;
    model.buffer.settle();
    foreach (filled_blocks[block]) begin
      blocks.push_back(block);
    end
    count = 0;
    for (int i = 0; i < blocks.size(); i += (blocks.size() + limit - 1) / limit) begin
      lookup_script.push_back(blocks[i]);
      lookup_script.push_back({blocks[i][42:11] ^ 32'h1, blocks[i][10:0]});
      count++;
    end
    while (lookup_script.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(8);
    $display("%s: swept %0d blocks at cycle %0d", test_name, count, cycle);
    if (count == 0) begin
      fail("sweep found no filled block to look up");
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(12'h040 + 12'(4 * i), 32'hFFFF_FFFF);
    end
    fill_transfers = 0;
    lookups_sampled = 0;
    lookup_hits = 0;
    l2_transfers = 0;
    base_writes = model.buffer.writes;
    base_drops = model.buffer.drops;
    base_entries = model.footprint.region_entries;
    base_table_hits = model.footprint.table_hits;
    base_filtered = model.footprint.l2_filtered;
    base_fill_lines = model.fill_lines;
    base_misaligned = model.misaligned;
    base_uncertain = model.buffer.uncertain_entries;
    base_replay_drops = model.footprint.replay_drops;
  endtask

  // Read every counter against what the bench saw, traffic stopped.
  task automatic check_counters(string where);
    logic [31:0] expected [EVENTS];
    logic [31:0] value;
    logic [31:0] installs;
    int unsigned uncertain;
    expected[EVENT_FILL_LINES] = 32'(model.fill_lines - base_fill_lines);
    expected[EVENT_INSTALLS] = 32'(model.buffer.writes - base_writes);
    expected[EVENT_INSTALL_DROPS] = 32'(model.buffer.drops - base_drops);
    expected[EVENT_LOOKUPS] = 32'(lookups_sampled);
    expected[EVENT_LOOKUP_HITS] = 32'(lookup_hits);
    expected[EVENT_REGION_ENTRIES] = 32'(model.footprint.region_entries - base_entries);
    expected[EVENT_REGION_DROPS] = 0;
    expected[EVENT_TABLE_HITS] = 32'(model.footprint.table_hits - base_table_hits);
    expected[EVENT_REPLAY_DROPS] = 32'(model.footprint.replay_drops - base_replay_drops);
    expected[EVENT_L2_REQUESTS] = 32'(l2_transfers);
    expected[EVENT_L2_FILTERED] = 32'(model.footprint.l2_filtered - base_filtered);
    expected[EVENT_MISALIGNED] = 32'(model.misaligned - base_misaligned);
    uncertain = model.buffer.uncertain_entries - base_uncertain;
    for (int i = 0; i < EVENTS; i++) begin
      reg_read(12'h040 + 12'(4 * i), value);
      if (uncertain > 0 && i == EVENT_INSTALLS) begin
        installs = value;
      end
      else if (uncertain > 0 && i == EVENT_INSTALL_DROPS) begin
        if (installs + value != expected[EVENT_INSTALLS] + expected[EVENT_INSTALL_DROPS] + uncertain) begin
          fail($sformatf("%s: %0d installs and %0d drops, expected %0d together", where, installs, value,
                         expected[EVENT_INSTALLS] + expected[EVENT_INSTALL_DROPS] + uncertain));
        end
        $display("%s: %0d installs and %0d drops with %0d entries to a bank under test", where, installs, value,
                 uncertain);
        if (value == 0) begin
          fail($sformatf("%s: no install was dropped", where));
        end
      end
      else if (value !== expected[i]) begin
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", where, i, value, expected[i]));
      end
    end
    $display("%s: counters fill %0d installs %0d drops %0d lookups %0d hits %0d regions %0d table hits %0d l2 %0d filtered %0d",
             where, expected[EVENT_FILL_LINES], expected[EVENT_INSTALLS], expected[EVENT_INSTALL_DROPS],
             expected[EVENT_LOOKUPS], expected[EVENT_LOOKUP_HITS], expected[EVENT_REGION_ENTRIES],
             expected[EVENT_TABLE_HITS], expected[EVENT_L2_REQUESTS], expected[EVENT_L2_FILTERED]);
  endtask

  task automatic set_install_wait(logic [31:0] value);
    reg_write(12'h008, value);
    shadow_wait = value;
  endtask

  task automatic set_control(logic [31:0] value);
    reg_write(12'h004, value);
    shadow_control = value & 32'h7;
    model.install_en = value[0];
    model.footprint.replay_en = value[2];
  endtask

  task automatic set_replay_min(logic [31:0] value);
    reg_write(12'h00C, value);
    shadow_replay_min = value & 32'h3F;
    model.footprint.replay_min = value[5:0];
  endtask

  // Regions share a footprint set in groups, so ways are replaced.
  task automatic make_region_pool(int sets, int per_set);
    region_pool.delete();
    for (int s = 0; s < sets; s++) begin
      logic [7:0] set;
      set = 8'(test_below(256));
      for (int t = 0; t < per_set; t++) begin
        region_pool.push_back({29'(test_below(1 << 20) * 4 + t), set});
      end
    end
    fetch_region = region_pool[0];
  endtask

  task automatic make_code_space(int tags, int span);
    code_tags.delete();
    for (int t = 0; t < tags; t++) begin
      code_tags.push_back(next_random(test_state));
    end
    code_span = span;
    code_line = {code_tags[0], 10'd0};
  endtask

  task automatic progress(string what);
    $display("%s: %0d cycles, %0d lines, %0d lookups, %0d L2 requests, %0d errors", what, cycle, fill_transfers,
             lookups_sampled, l2_transfers, errors);
  endtask

  // workload: fill and look up every cycle
  task automatic run_workload();
    longint figure;
    make_code_space(6, 1024);
    make_region_pool(3, 5);
    power_on();
    set_install_wait(0);
    clear_counters();
    fill_rate = 100;
    fill_auto = 1;
    branch_percent = 14;
    lookup_rate = 100;
    lookup_auto = 1;
    fetched_rate = 60;
    fetched_auto = 1;
    l2_ready_rate = 90;
    wait_cycles(200);
    window_start = cycle + 1;
    window_end = window_start + 8000;
    window_lines = 0;
    while (cycle < window_end) begin
      wait_cycles(2000);
      progress("workload");
    end
    figure = (window_lines * 1000) / (window_end - window_start);
    $display("FIGURE lines_per_kcycle %0d", figure);
    if (figure < 900) begin
      fail($sformatf("lines_per_kcycle %0d is below 900", figure));
    end
    quiesce(100);
    sweep(1500);
    check_counters("workload");
    if (model.buffer.writes < 1000) begin
      fail("too few installs to judge the workload");
    end
  endtask

  // bank_loop: one bank looked up every cycle while lines keep coming
  task automatic run_bank_loop();
    logic [31:0] value;
    longint start;
    longint lines;
    int bank;
    make_code_space(4, 1024);
    power_on();
    reg_expect(12'h008, 32'd8, "INSTALL_WAIT");
    clear_counters();
    bank = 5;

    // preload and settle
    fill_rate = 100;
    fill_auto = 1;
    branch_percent = 20;
    wait_cycles(600);
    quiesce(100);
    model.buffer.settle();

    // loop on one bank
    lookup_bank = bank;
    lookup_rate = 100;
    lookup_auto = 1;
    wait_cycles(20);
    model.buffer.blocked[bank] = 1;
    fill_auto = 1;
    start = fill_transfers;
    for (int step = 0; step < 4; step++) begin
      wait_cycles(1000);
      progress("bank_loop");
    end
    lines = fill_transfers - start;
    $display("bank_loop: %0d lines in 4000 cycles with bank %0d looked up every cycle, %0d installs dropped",
             lines, bank, model.buffer.drops);
    if (lines < 2000) begin
      fail($sformatf("fill stalled during the bank loop: %0d lines in 4000 cycles", lines));
    end
    if (model.buffer.drops < 100) begin
      fail("too few installs to the looped bank to judge the drops");
    end

    // drain with the loop still running, so the looped bank drops all
    fill_auto = 0;
    while (fill_holding) begin
      @(posedge clk);
    end
    wait_cycles(300);
    lookup_auto = 0;
    lookup_bank = -1;
    wait_cycles(50);
    model.buffer.blocked[bank] = 0;
    quiesce(50);
    check_counters("bank_loop");
    sweep(1500);
    reg_read(12'h040 + 12'(4 * EVENT_INSTALL_DROPS), value);
    if (value != model.buffer.drops) begin
      fail("drop counter changed after the loop");
    end

    // Lookups on most cycles and a short wait limit: which entries of the
    // bank survive depends on timing, so its answers are checked loosely.
    set_install_wait(3);
    clear_counters();
    model.buffer.uncertain[bank] = 1;
    lookup_bank = bank;
    lookup_rate = 75;
    lookup_auto = 1;
    fill_auto = 1;
    for (int step = 0; step < 2; step++) begin
      wait_cycles(1000);
      progress("bank_loop partial");
    end
    lookup_bank = -1;
    quiesce(100);
    sweep(1500);
    check_counters("bank_loop partial");
  endtask

  // Fill a line twice in a row into a set whose ways hold other blocks.
  task automatic double_install(logic [41:0] base_line, int variant);
    fill_item_t item;
    logic [41:0] line;
    for (int t = 0; t < 3; t++) begin
      line = {base_line[41:10] + 32'(t * 977), base_line[9:0]};
      item.address = {line, 6'd0};
      item.way = 3'(t);
      item.data = make_code(30, test_state);
      item.data[31:0] = 32'h14000010;
      item.data[287:256] = 32'h94000020;
      fill_script.push_back(item);
      if (t == 2) begin
        item.way = 3'(4 + variant % 4);
        fill_script.push_back(item);
      end
    end
  endtask

  // A line with one branch in the given half and none in the other.
  function automatic fill_item_t branch_line(logic [41:0] line, bit half, logic [2:0] way);
    fill_item_t item;
    item.address = {line, 6'd0};
    item.way = way;
    for (int slot = 0; slot < 16; slot++) begin
      item.data[32 * slot +: 32] = make_plain(test_state);
    end
    item.data[32 * (8 * half + int'(test_below(8))) +: 32] = make_form(int'(test_below(14)), test_state);
    return item;
  endfunction

  // Two entries for one empty set, the older held off by lookups on its bank
  // until the wait limit may drop it. The probes show which were written.
  // Two more installs into the set then fill it, so the way that each entry
  // took decides what the replacement leaves.
  task automatic drop_trial(int bank, int gap, int resume, inout int outcomes [4]);
    logic [41:0] lines [4];
    logic [42:0] blocks [4];
    logic [9:0] low_bits;
    lookup_result_t expected;
    bit written [$];
    bit half;
    int set;

    // an empty set and a busy one in the same bank
    half = bank[0];
    set = -1;
    while (set < 0) begin
      int candidate;
      candidate = int'(test_below(256));
      if (!model.buffer.current[bank][candidate][0].valid && !model.buffer.current[bank][candidate][1].valid) begin
        set = candidate;
      end
    end
    low_bits = {8'(set), 2'(bank >> 1)};
    for (int k = 0; k < 4; k++) begin
      lines[k] = {32'hC0DE_0000 + 32'(test_below(1 << 14) * 4 + k), low_bits};
      blocks[k] = {lines[k], half};
    end
    lookup_fixed_block = {32'h0BAD_0000, 8'(set + 128), 2'(bank >> 1), half};

    // lookups hold the bank while both entries arrive
    model.buffer.settle();
    model.buffer.defer[bank] = 1;
    lookup_fixed_on = 1;
    wait_cycles(4);
    fill_script.push_back(branch_line(lines[0], half, 3'd1));
    wait_cycles(8);
    fill_script.push_back(branch_line(lines[1], half, 3'd2));
    wait_cycles(gap);
    lookup_fixed_on = 0;
    wait_cycles(2);
    lookup_fixed_on = 1;
    wait_cycles(resume);
    lookup_fixed_on = 0;
    wait_cycles(30);

    // probe both blocks
    probe_results.delete();
    lookup_probe = 1;
    lookup_script.push_back(blocks[0]);
    lookup_script.push_back(blocks[1]);
    while (lookup_script.size() > 0) begin
      @(posedge clk);
    end
    lookup_probe = 0;
    wait_cycles(8);
    for (int k = 0; k < 2; k++) begin
      written.push_back(probe_results[k].hit);
    end
    model.buffer.release_deferred(bank, written, cycle);
    for (int k = 0; k < 2; k++) begin
      expected = model.buffer.read_current(blocks[k]);
      if (probe_results[k] != expected) begin
        fail($sformatf("bank %0d set %0d entry %0d after the drop test: seen %s, expected %s", bank, set, k,
                       result_text(probe_results[k]), result_text(expected)));
      end
    end
    outcomes[2 * written[0] + written[1]]++;

    // fill the set and look up all four
    fill_script.push_back(branch_line(lines[2], half, 3'd3));
    fill_script.push_back(branch_line(lines[3], half, 3'd4));
    while (fill_script.size() > 0 || fill_holding) begin
      @(posedge clk);
    end
    wait_cycles(30);
    model.buffer.settle();
    for (int k = 0; k < 4; k++) begin
      lookup_script.push_back(blocks[k]);
    end
    wait_cycles(12);
  endtask

  // Drop tests over every bank, with the lookup gap at each offset. Every
  // bank must write both entries, only the younger, and neither at least
  // once. The younger entry arrives eight cycles later than the older one,
  // so it is never dropped while the older one is written.
  task automatic drop_trials();
    int outcomes [4];
    int totals [4];
    set_install_wait(16);
    totals = '{0, 0, 0, 0};
    for (int bank = 0; bank < 8; bank++) begin
      outcomes = '{0, 0, 0, 0};
      for (int gap = 4; gap < 14; gap++) begin
        for (int resume = 2; resume < 12; resume += 3) begin
          drop_trial(bank, gap, resume, outcomes);
        end
      end
      $display("%s: bank %0d drop tests wrote both %0d, the younger %0d, the older %0d, neither %0d", test_name, bank,
               outcomes[3], outcomes[1], outcomes[2], outcomes[0]);
      if (outcomes[3] == 0 || outcomes[1] == 0 || outcomes[0] == 0) begin
        fail($sformatf("bank %0d drop tests missed an outcome: both %0d, the younger %0d, neither %0d", bank,
                       outcomes[3], outcomes[1], outcomes[0]));
      end
      for (int k = 0; k < 4; k++) begin
        totals[k] += outcomes[k];
      end
    end
    $display("%s: drop tests wrote both %0d, the younger %0d, the older %0d, neither %0d", test_name, totals[3],
             totals[1], totals[2], totals[0]);
    set_install_wait(0);
  endtask

  // refill: new ways for stored blocks, and two installs of one block
  task automatic run_refill();
    fill_item_t lines [$];
    fill_item_t item;
    make_code_space(3, 256);
    power_on();
    set_install_wait(0);
    clear_counters();

    // first fill
    branch_percent = 25;
    for (int i = 0; i < 200; i++) begin
      item.address = {random_code_line(test_state), 6'd0};
      item.way = 3'(test_below(8));
      item.data = make_code(25, test_state);
      lines.push_back(item);
      fill_script.push_back(item);
    end
    fill_rate = 100;
    quiesce(60);
    sweep(400);

    // refill with new ways, lookups racing the installs
    lookup_rate = 100;
    lookup_auto = 1;
    foreach (lines[i]) begin
      item = lines[i];
      item.way = item.way + 3'(1 + test_below(7));
      if (test_below(2) == 0) begin
        item.data = make_code(25, test_state);
      end
      fill_script.push_back(item);
    end
    while (fill_script.size() > 0) begin
      @(posedge clk);
    end
    progress("refill");
    quiesce(60);
    sweep(400);

    // two installs of one block, with and without lookups on the bank
    make_code_space(2, 1024);
    for (int variant = 0; variant < 48; variant++) begin
      logic [41:0] base_line;
      base_line = {32'h5A5A_0000 + 32'(variant), 10'(test_below(1024))};
      lookup_rate = (variant % 3 == 0) ? 0 : ((variant % 3 == 1) ? 50 : 100);
      lookup_bank = (variant % 2 == 0) ? int'({base_line[1:0], 1'b0}) : -1;
      lookup_auto = (lookup_rate > 0);
      double_install(base_line, variant);
      while (fill_script.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(int'(test_below(6)));
    end
    lookup_bank = -1;
    progress("refill");
    quiesce(80);
    sweep(2000);
    check_counters("refill");

    // older entries dropped while a younger one of the same set waits
    clear_counters();
    drop_trials();
    progress("refill drops");
    quiesce(40);
    sweep(2000);
    check_counters("refill drops");
  endtask

  // Queue fetched lines of one visit to a region.
  task automatic visit_region(logic [36:0] region, int lines, int first);
    int position;
    fetched_script.push_back({region, 5'(first)});
    for (int i = 1; i < lines; i++) begin
      position = int'(test_below(32));
      fetched_script.push_back({region, 5'(position)});
    end
  endtask

  // Visit a random region of the pool; a count of 0 means eight lines.
  task automatic random_visit(int most);
    logic [36:0] region;
    int lines;
    int first;
    region = region_pool[test_below(region_pool.size())];
    lines = (most == 0) ? 8 : 1 + int'(test_below(most));
    first = int'(test_below(32));
    visit_region(region, lines, first);
  endtask

  task automatic wait_fetched();
    while (fetched_script.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // regions: table set revisits, busy table, replay behind replay, back-pressure
  task automatic run_regions();
    logic [31:0] value;
    logic [36:0] regions [$];
    logic [7:0] set;
    power_on();
    clear_counters();
    l2_ready_rate = 100;

    // eight regions of one set, revisited in random order
    set = 8'h3C;
    for (int t = 0; t < 8; t++) begin
      regions.push_back({29'h0ABC_0000 + 29'(t * 3), set});
    end
    region_pool = regions;
    for (int visit = 0; visit < 120; visit++) begin
      random_visit(24);
      wait_fetched();
      wait_cycles(int'(test_below(4)));
    end
    progress("regions revisits");

    // a new region entered by two lines at once, behind another entry
    for (int i = 0; i < 10; i++) begin
      logic [36:0] first;
      logic [36:0] second;
      first = {29'h1000_0000 + 29'(i), 8'(i + 1)};
      second = {29'h1100_0000 + 29'(i), 8'(i + 1)};
      fetched_script.push_back({first, 5'd1});
      fetched_script.push_back({second, 5'd2});
      fetched_script.push_back({second, 5'd3});
      fetched_script.push_back({second, 5'd2});
      fetched_script.push_back({first, 5'd7});
      wait_fetched();
      wait_cycles(20);
    end
    progress("regions busy table");

    // big footprints, then two hits close together
    for (int round = 0; round < 6; round++) begin
      logic [36:0] a;
      logic [36:0] b;
      a = {29'h0DD0_0000 + 29'(round), 8'h80};
      b = {29'h0EE0_0000 + 29'(round), 8'h81};
      for (int i = 0; i < 32; i++) begin
        fetched_script.push_back({a, 5'(i)});
      end
      for (int i = 0; i < 32; i += 2) begin
        fetched_script.push_back({b, 5'(i)});
      end
      for (int k = 0; k < 4; k++) begin
        fetched_script.push_back({29'h0FF0_0000 + 29'(round * 8 + k), 8'h82 + 8'(k), 5'd0});
        fetched_script.push_back({29'h0FF0_0000 + 29'(round * 8 + k), 8'h82 + 8'(k), 5'd1});
      end
      wait_fetched();
      wait_cycles(20);
      watch_region = a;
      watch_count = 0;
      fetched_script.push_back({a, 5'd5});
      fetched_script.push_back({b, 5'd9});
      if (round < 3) begin
        wait_fetched();
        wait_cycles(80);
        $display("regions: 31 lines of a footprint in %0d requests over %0d cycles", watch_count,
                 watch_last - watch_first + 1);
        if (watch_count != 31 || watch_last - watch_first > 33) begin
          fail($sformatf("31 replayed lines with L2 ready took %0d requests over %0d cycles", watch_count,
                         watch_last - watch_first + 1));
        end
      end
      if (round >= 3) begin
        l2_ready_rate = 0;
        wait_fetched();
        wait_cycles(150);
        l2_ready_rate = 30;
      end
      wait_fetched();
      wait_cycles(100);
      l2_ready_rate = 100;
    end
    progress("regions replay");

    // filter depth: 16 repeated lines are all filtered, 17 are all taken again
    for (int size = 16; size <= 17; size++) begin
      logic [36:0] region;
      region = {29'h0C0C_0000 + 29'(size), 8'h90};
      for (int visit = 0; visit < 3; visit++) begin
        fetched_script.push_back({region, 5'd31});
        for (int i = 0; i < size; i++) begin
          fetched_script.push_back({region, 5'(i)});
        end
        for (int k = 0; k < 4; k++) begin
          fetched_script.push_back({29'h0D0D_0000 + 29'(size * 16 + visit * 4 + k), 8'h91, 5'd0});
        end
        wait_fetched();
        wait_cycles(60);
      end
    end
    progress("regions filter");

    // random traffic with back-pressure
    region_pool = regions;
    fetch_region = regions[0];
    fetched_rate = 70;
    fetched_auto = 1;
    l2_ready_rate = 40;
    wait_cycles(3000);
    fetched_auto = 0;
    l2_ready_rate = 100;
    quiesce(100);
    progress("regions back-pressure");

    // replay threshold and enables
    set_replay_min(6);
    for (int visit = 0; visit < 40; visit++) begin
      random_visit(12);
      wait_fetched();
      wait_cycles(4);
    end
    quiesce(40);

    // a footprint already queued is replayed after replay_en falls
    for (int i = 0; i < 20; i++) begin
      fetched_script.push_back({29'h0A0A_0000, 8'hD0, 5'(i)});
    end
    for (int k = 0; k < 4; k++) begin
      fetched_script.push_back({29'h0A0A_0100 + 29'(k), 8'hD1, 5'd0});
    end
    wait_fetched();
    wait_cycles(40);
    l2_ready_rate = 0;
    fetched_script.push_back({29'h0A0A_0000, 8'hD0, 5'd0});
    wait_fetched();
    wait_cycles(40);
    if (model.footprint.expected_l2.size() != 19) begin
      fail("the held footprint was not a hit");
    end
    set_control(32'h3);
    l2_ready_rate = 100;
    quiesce(40);
    for (int visit = 0; visit < 20; visit++) begin
      random_visit(12);
      wait_fetched();
      wait_cycles(4);
    end
    quiesce(40);
    set_control(32'h5);
    for (int visit = 0; visit < 10; visit++) begin
      random_visit(0);
      wait_fetched();
    end
    quiesce(40);
    set_control(32'h7);
    set_replay_min(0);
    for (int visit = 0; visit < 40; visit++) begin
      random_visit(20);
      wait_fetched();
      wait_cycles(4);
    end
    quiesce(100);
    set_replay_min(1);

    // Seven hits while L2 takes nothing: the first stops in the scanner
    // after 16 lines, three wait behind it, and the newest three are dropped.
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 32; i++) begin
        fetched_script.push_back({29'h0B0B_0000 + 29'(k), 8'hA0 + 8'(k), 5'(i)});
      end
    end
    for (int k = 0; k < 4; k++) begin
      fetched_script.push_back({29'h0E0E_0000 + 29'(k), 8'hB0 + 8'(k), 5'd0});
    end
    wait_fetched();
    quiesce(40);
    l2_ready_rate = 0;
    replay_gate = 0;
    model.footprint.replay_hold = 1;
    for (int k = 0; k < 7; k++) begin
      fetched_script.push_back({29'h0B0B_0000 + 29'(k), 8'hA0 + 8'(k), 5'd0});
      wait_fetched();
      wait_cycles(20);
    end
    wait_cycles(60);
    reg_read(12'h040 + 12'(4 * EVENT_REPLAY_DROPS), value);
    $display("regions: %0d of 7 footprints dropped with L2 held off", value);
    if (model.footprint.held_region.size() != 7 || value != 3) begin
      fail($sformatf("%0d footprints dropped with L2 held off, expected 3", value));
      value = 3;
    end
    model.footprint.release_held(value, cycle);
    replay_gate = 1;
    quiesce(100);
    check_counters("regions");
    if (model.footprint.table_hits < 40 || model.footprint.l2_filtered == 0) begin
      fail("regions run made too few table hits or filtered lines");
    end

    // Eight new regions in eight cycles: the request buffer drops some. From
    // here the footprint side is checked by its counters only.
    clear_counters();
    footprint_loose = 1;
    for (int k = 0; k < 8; k++) begin
      fetched_script.push_back({29'h0F0F_0000 + 29'(k), 8'hC0 + 8'(k), 5'd3});
    end
    wait_fetched();
    quiesce(200);
    reg_expect(12'h040 + 12'(4 * EVENT_REGION_ENTRIES), 32'd8, "region entries of the burst");
    reg_expect(12'h040 + 12'(4 * EVENT_TABLE_HITS), 32'd0, "table hits of the burst");
    reg_read(12'h040 + 12'(4 * EVENT_REGION_DROPS), value);
    $display("regions: %0d of 8 region entries dropped in a burst", value);
    if (value < 1 || value > 6) begin
      fail($sformatf("%0d of 8 region entries in a burst dropped", value));
    end
    reg_expect(12'h040 + 12'(4 * EVENT_L2_REQUESTS), 32'(l2_transfers), "L2 requests of the burst");
    footprint_loose = 0;

    // A core reset clears every counter, the region drops of the burst
    // included, which no other run leaves above 0 at a reset.
    pulse_core_reset(4);
    wait_clear();
    for (int i = 0; i < EVENTS; i++) begin
      reg_expect(12'h040 + 12'(4 * i), 32'h0, $sformatf("COUNTER %0d after a core reset", i));
    end
  endtask

  // Fetch one visit: the entering line, then the given lines in order.
  task automatic visit_lines(logic [36:0] region, int entering, logic [31:0] lines);
    fetched_script.push_back({region, 5'(entering)});
    for (int i = 0; i < 32; i++) begin
      if (lines[i] && i != entering) begin
        fetched_script.push_back({region, 5'(i)});
      end
    end
    wait_fetched();
  endtask

  // Enter four regions that are never seen again, so every tracker is
  // taken over and its footprint written back.
  task automatic flush_trackers();
    for (int k = 0; k < 4; k++) begin
      fetched_script.push_back({29'h1F00_0000 + 29'(filler_count), 8'(filler_count), 5'd0});
      filler_count++;
    end
    wait_fetched();
    wait_cycles(20);
  endtask

  // Four regions fill the trackers. A fifth enters, the other three are
  // touched, so the newcomer is the oldest while its table read is pending,
  // and a sixth enters in the next cycle. Its victim is the newcomer once the
  // read has returned, else the oldest of the rest. The last two touched
  // must still be tracked, and the newcomer too, since its read is still
  // pending four cycles after it entered.
  task automatic victim_with_pending_read();
    logic [31:0] value;
    logic [36:0] regions [4];
    logic [36:0] newcomer;
    logic [36:0] last;
    footprint_loose = 1;
    for (int t = 0; t < 4; t++) begin
      regions[t] = {29'h0123_4560 + 29'(t), 8'h10 + 8'(t)};
      fetched_script.push_back({regions[t], 5'd0});
      wait_fetched();
      wait_cycles(20);
    end
    newcomer = {29'h0123_4570, 8'h20};
    last = {29'h0123_4571, 8'h21};
    fetched_script.push_back({newcomer, 5'd0});
    for (int t = 1; t < 4; t++) begin
      fetched_script.push_back({regions[t], 5'd1});
    end
    fetched_script.push_back({last, 5'd0});
    wait_fetched();
    wait_cycles(20);
    for (int t = 2; t < 4; t++) begin
      fetched_script.push_back({regions[t], 5'd2});
      wait_fetched();
      wait_cycles(20);
    end
    reg_expect(12'h040 + 12'(4 * EVENT_REGION_ENTRIES), 32'd6, "region entries around a pending read");
    reg_expect(12'h040 + 12'(4 * EVENT_REGION_DROPS), 32'd0, "region drops around a pending read");
    reg_expect(12'h040 + 12'(4 * EVENT_TABLE_HITS), 32'd0, "table hits around a pending read");

    // the newcomer is still tracked and the second region was taken over
    fetched_script.push_back({newcomer, 5'd3});
    wait_fetched();
    wait_cycles(20);
    reg_read(12'h040 + 12'(4 * EVENT_REGION_ENTRIES), value);
    if (value != 32'd6) begin
      fail("the newcomer lost its tracker, so the sixth region did not meet its pending read");
    end
    fetched_script.push_back({regions[1], 5'd3});
    wait_fetched();
    wait_cycles(20);
    reg_expect(12'h040 + 12'(4 * EVENT_REGION_ENTRIES), 32'd7, "region entries after the victim beside a pending read");
    $display("footprint: %0d region entries after the newcomer came back, 6 while its read was pending", value);
    footprint_loose = 0;
  endtask

  // Replayed lines that differ from accepted ones only in line address
  // bit 6 are taken, and a repeat of an accepted line is filtered.
  task automatic filter_neighbours();
    logic [36:0] low;
    logic [36:0] high;
    logic [36:0] other;
    int unsigned filtered;
    for (int round = 0; round < 2; round++) begin
      low = {29'h0A1B_2C30 + 29'(round), 8'h94 + 8'(round * 8)};
      high = low | 37'h2;
      other = {29'h0A1B_2C40 + 29'(round), 8'h98 + 8'(round * 8)};

      // store three footprints of eight lines
      visit_lines(low, 31, 32'h0000_00FF);
      visit_lines(high, 31, 32'h0000_00FF);
      visit_lines(other, 31, 32'h0000_00FF);
      flush_trackers();

      // both neighbours replayed, then eight other lines
      filtered = model.footprint.l2_filtered;
      visit_lines(low, 31, 32'h0000_00FF);
      visit_lines(high, 31, 32'h0000_00FF);
      visit_lines(other, 31, 32'h0000_00FF);
      flush_trackers();

      // the upper neighbour alone is still among the last 16
      visit_lines(high, 31, 32'h0000_00FF);
      flush_trackers();
      quiesce(40);
      if (model.footprint.l2_filtered - filtered != 8) begin
        fail($sformatf("filter round %0d: %0d lines filtered in the model, expected 8", round,
                       model.footprint.l2_filtered - filtered));
      end
    end
    progress("footprint filter");
  endtask

  // With L2 held off, a footprint of 16 lines fits the L2 queue whole and
  // leaves the replay queue. Four more then fill the replay queue, and
  // only a fifth is dropped.
  task automatic l2_queue_depth();
    logic [36:0] regions [6];
    logic [31:0] earlier;
    logic [31:0] value;
    for (int k = 0; k < 6; k++) begin
      regions[k] = {29'h0B1C_0000 + 29'(k * 5), 8'hB0 + 8'(k)};
      visit_lines(regions[k], 31, (k == 0) ? 32'h0000_FFFF : 32'h0000_0003);
      wait_cycles(20);
    end
    flush_trackers();
    quiesce(40);
    reg_read(12'h040 + 12'(4 * EVENT_REPLAY_DROPS), earlier);

    // replays pile up behind a full L2 queue
    l2_ready_rate = 0;
    replay_gate = 0;
    model.footprint.replay_hold = 1;
    fetched_script.push_back({regions[0], 5'd31});
    wait_fetched();
    wait_cycles(40);
    for (int k = 1; k < 6; k++) begin
      fetched_script.push_back({regions[k], 5'd31});
      wait_fetched();
      wait_cycles(20);
    end
    wait_cycles(40);
    reg_read(12'h040 + 12'(4 * EVENT_REPLAY_DROPS), value);
    value = value - earlier;
    $display("footprint: %0d of 5 footprints dropped behind a full L2 queue", value);
    if (model.footprint.held_region.size() != 6 || value != 1) begin
      fail($sformatf("%0d footprints dropped behind 16 queued lines, expected 1", value));
      value = 1;
    end
    model.footprint.release_held(value, cycle);
    replay_gate = 1;
    quiesce(100);
    progress("footprint L2 queue");
  endtask

  // Four regions and a newcomer as above, now checked against the model.
  // The bench holds the sixth region back until the newcomer's read is
  // over, so the newcomer is the victim. It enters again later and its
  // stored line is replayed.
  task automatic victim_after_gap();
    logic [36:0] regions [4];
    logic [36:0] newcomer;
    int held;
    held = held_fresh_victim;
    for (int t = 0; t < 4; t++) begin
      regions[t] = {29'h0234_5670 + 29'(t), 8'h30 + 8'(t)};
      fetched_script.push_back({regions[t], 5'd0});
      wait_fetched();
      wait_cycles(20);
    end
    newcomer = {29'h0234_5680, 8'h40};
    fetched_script.push_back({newcomer, 5'd0});
    for (int t = 1; t < 4; t++) begin
      fetched_script.push_back({regions[t], 5'd1});
    end
    fetched_script.push_back({29'h0234_5681, 8'h41, 5'd0});
    wait_fetched();
    wait_cycles(20);
    $display("footprint: sixth region held back %0d cycles behind a fresh victim", held_fresh_victim - held);
    if (held_fresh_victim == held) begin
      fail("the sixth region was not held back, so the victim was not allocated within FETCH_GAP cycles");
    end

    // the newcomer enters again and replays line 0
    fetched_script.push_back({newcomer, 5'd7});
    wait_fetched();
    quiesce(40);
    progress("footprint victim after the gap");
  endtask

  // Store footprints of 32 lines, each region in a set of its own.
  task automatic store_gap_footprints(int count);
    logic [36:0] region;
    gap_regions.delete();
    gap_next = 0;
    for (int k = 0; k < count; k++) begin
      region = {29'h0C5A_0000 + 29'(k * 7), 8'hD0 + 8'(k)};
      visit_lines(region, 31, 32'h7FFF_FFFF);
      gap_regions.push_back(region);
    end
    flush_trackers();
    quiesce(40);
  endtask

  // Enter a stored region again whenever fewer than 20 replayed lines are
  // left. The L2 queue then never runs dry, and at most two footprints wait
  // for replay, so the replay queue drops none.
  task automatic supply_lines();
    while (gap_supply) begin
      if (fetched_script.size() == 0 && model.footprint.expected_l2.size() < 20) begin
        if (gap_next >= gap_regions.size()) begin
          fail("the spacing tests ran out of stored footprints");
          gap_supply = 0;
        end
        else begin
          fetched_script.push_back({gap_regions[gap_next], 5'd31});
          gap_next++;
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_l2_transfer(output longint edge_number);
    longint count;
    int waited;
    count = l2_transfer_total;
    waited = 0;
    while (l2_transfer_total == count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (l2_transfer_total == count) begin
      fail("no L2 transfer within 400 cycles");
    end
    edge_number = l2_last_transfer;
  endtask

  // Follow the first load at or after an edge.
  task automatic watch_load(longint edge_number);
    l2_watch_from = edge_number;
    l2_watch_load = -1;
  endtask

  task automatic wait_watched_load(int limit);
    int waited;
    waited = 0;
    while (l2_watch_load < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (l2_watch_load < 0) begin
      fail($sformatf("no L2 request loaded within %0d cycles of edge %0d", limit, l2_watch_from));
    end
  endtask

  // Fill the L2 queue with l2_req_ready low, then take 24 transfers with it
  // held high or toggling. Held high, every spacing is gap + 1. Toggling, no
  // spacing is below it and the least equals it.
  task automatic gap_spacing(longint gap, bit toggle);
    longint edge_number;
    string mode;
    mode = "held high";
    if (toggle) begin
      mode = "toggling";
    end
    l2_ready_rate = 0;
    reg_write(12'h014, 32'(gap));
    while (model.footprint.expected_l2.size() < 20) begin
      @(posedge clk);
    end
    wait_cycles(40);
    l2_exact = 1;
    l2_pair_clean = 0;
    l2_burst_pairs = 0;
    l2_burst_least = -1;
    l2_burst_at_gap = 0;
    l2_ready_rate = toggle ? 50 : 100;
    for (int k = 0; k < 24; k++) begin
      wait_l2_transfer(edge_number);
    end
    l2_ready_rate = 0;
    $display("footprint: L2_GAP %0d with l2_req_ready %s: %0d spacings, least %0d, %0d of them %0d", gap, mode,
             l2_burst_pairs, l2_burst_least, l2_burst_at_gap, gap + 1);
    if (l2_burst_least != gap + 1) begin
      fail($sformatf("least spacing %0d with L2_GAP %0d and lines waiting", l2_burst_least, gap));
    end
    if (l2_burst_pairs < 20 || (!toggle && l2_burst_at_gap != l2_burst_pairs)) begin
      fail($sformatf("%0d of %0d spacings were %0d with l2_req_ready held high", l2_burst_at_gap, l2_burst_pairs,
                     gap + 1));
    end
  endtask

  // Write L2_GAP some edges after a transfer while lines wait and
  // l2_req_ready is high. The next load follows the old value up to the
  // edge at which the write is in force and the new value from it, for some
  // edge of the write's window. The pair after the write keeps the new value.
  task automatic gap_write_trial(longint old_gap, longint new_gap, int delay, inout int outcomes [6],
                                 inout longint latency [2]);
    longint transfer_edge;
    longint load_edge;
    longint next_edge;
    longint last_edge;
    bit possible;
    l2_ready_rate = 0;
    reg_write(12'h014, 32'(old_gap));
    l2_ready_rate = 100;
    wait_l2_transfer(transfer_edge);
    watch_load(transfer_edge);
    wait_cycles(delay);
    reg_write(12'h014, 32'(new_gap));
    wait_watched_load(40);
    load_edge = l2_watch_load;
    possible = 0;
    for (longint write_edge = gap_write_first; write_edge <= gap_write_last + 1; write_edge++) begin
      if (btbp_l2_gap_model::offer_edge(transfer_edge, write_edge, old_gap, new_gap) == load_edge) begin
        possible = 1;
      end
    end
    if (!possible) begin
      fail($sformatf("L2_GAP %0d to %0d written from edge %0d to %0d after a transfer at %0d: load at %0d", old_gap,
                     new_gap, gap_write_first, gap_write_last + 1, transfer_edge, load_edge));
    end
    if (new_gap > old_gap) begin
      outcomes[(load_edge == transfer_edge + new_gap) ? 0 : 1]++;
    end
    else if (new_gap == 0) begin
      outcomes[5]++;
    end
    else if (load_edge == transfer_edge + new_gap) begin
      outcomes[2]++;
    end
    else begin
      outcomes[(load_edge < transfer_edge + old_gap) ? 3 : 4]++;
    end

    // edge at which a smaller value took effect
    if (new_gap < old_gap && load_edge > transfer_edge + new_gap && load_edge < transfer_edge + old_gap) begin
      if (latency[0] < 0 || load_edge - gap_write_first < latency[0]) begin
        latency[0] = load_edge - gap_write_first;
      end
      if (load_edge - gap_write_first > latency[1]) begin
        latency[1] = load_edge - gap_write_first;
      end
    end

    // next pair under the new value
    wait_l2_transfer(last_edge);
    while (last_edge < gap_write_last) begin
      wait_l2_transfer(last_edge);
    end
    wait_l2_transfer(next_edge);
    l2_ready_rate = 0;
    if (next_edge - last_edge != new_gap + 1) begin
      fail($sformatf("transfers at %0d and %0d after L2_GAP was written to %0d", last_edge, next_edge, new_gap));
    end
  endtask

  // With l2_req_ready low, an offered request keeps l2_req_valid and its
  // address across writes to L2_GAP. The pair after it keeps the last value.
  task automatic gap_offered_writes(longint old_gap, longint new_gap, inout int kept);
    longint transfer_edge;
    longint next_edge;
    longint count;
    logic [41:0] address;
    int waited;
    l2_ready_rate = 0;
    reg_write(12'h014, 32'(old_gap));
    l2_ready_rate = 100;
    wait_l2_transfer(transfer_edge);
    l2_ready_rate = 0;
    @(negedge clk);
    waited = 0;
    while (l2_req_valid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    address = l2_req_addr;
    count = l2_transfer_total;
    reg_write(12'h014, 32'hF);
    reg_write(12'h014, 32'h0);
    reg_write(12'h014, 32'(new_gap));
    wait_cycles(4);
    if (l2_req_valid !== 1'b1 || l2_req_addr !== address || l2_transfer_total != count) begin
      fail($sformatf("request %h offered with l2_req_ready low did not wait across L2_GAP writes", address));
    end
    else begin
      kept++;
    end
    l2_ready_rate = 100;
    wait_l2_transfer(transfer_edge);
    wait_l2_transfer(next_edge);
    l2_ready_rate = 0;
    if (next_edge - transfer_edge != new_gap + 1) begin
      fail($sformatf("transfers at %0d and %0d after an offered request, L2_GAP %0d", transfer_edge, next_edge,
                     new_gap));
    end
  endtask

  // L2_GAP with lines waiting: spacing, writes in the middle of a gap and
  // requests offered across writes
  task automatic gap_tests();
    longint gaps [4];
    longint trials [10][2];
    int delays [3];
    int outcomes [6];
    longint latency [2];
    int kept;
    gaps = '{0, 1, 5, 15};
    trials = '{'{4, 15}, '{9, 14}, '{12, 15}, '{1, 8}, '{15, 11}, '{15, 3}, '{13, 6}, '{9, 2}, '{15, 0}, '{6, 0}};
    delays = '{0, 3, 7};
    store_gap_footprints(32);
    gap_supply = 1;
    fork
      supply_lines();
    join_none

    // spacing with l2_req_ready held high and toggling
    foreach (gaps[i]) begin
      gap_spacing(gaps[i], 0);
      gap_spacing(gaps[i], 1);
    end

    // writes in the middle of a gap
    outcomes = '{0, 0, 0, 0, 0, 0};
    latency = '{-1, -1};
    foreach (trials[i]) begin
      foreach (delays[j]) begin
        gap_write_trial(trials[i][0], trials[i][1], delays[j], outcomes, latency);
      end
    end
    $display("footprint: a smaller L2_GAP was in force %0d to %0d edges after the earliest edge allowed", latency[0],
             latency[1]);
    $display("footprint: writes in a gap: larger held the request back %0d times, came after it was offered %0d times",
             outcomes[0], outcomes[1]);
    $display("footprint: smaller let it wait for the new gap %0d times, offered it at once %0d times, came late %0d times; 0 offered it at once %0d times",
             outcomes[2], outcomes[3], outcomes[4], outcomes[5]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0 || outcomes[5] == 0) begin
      fail("an outcome of a write in the middle of a gap never occurred");
    end

    // offered requests across writes
    kept = 0;
    gap_offered_writes(0, 12, kept);
    gap_offered_writes(9, 3, kept);
    gap_offered_writes(15, 0, kept);
    gap_offered_writes(2, 15, kept);
    $display("footprint: %0d requests kept across L2_GAP writes with l2_req_ready low, %0d edges waited during a write",
             kept, l2_write_waits);
    if (kept == 0 || l2_write_waits == 0) begin
      fail("no request waited across an L2_GAP write");
    end

    l2_exact = 0;
    gap_supply = 0;
    reg_write(12'h014, 32'h0);
    l2_ready_rate = 100;
    quiesce(100);
    $display("footprint: %0d of %0d stored footprints replayed, %0d loads judged exactly", gap_next,
             gap_regions.size(), l2_loads_exact);
    progress("footprint L2_GAP");
  endtask

  // footprint: victim choice, filter neighbours, L2 queue depth
  task automatic run_footprint();
    power_on();
    clear_counters();
    l2_ready_rate = 100;
    victim_with_pending_read();
    progress("footprint victim");

    // start over with every tracker free
    pulse_core_reset(8);
    wait_clear();
    clear_counters();
    filter_neighbours();
    l2_queue_depth();
    victim_after_gap();
    gap_tests();
    check_counters("footprint");
  endtask

  // Both ports busy: traffic knobs for the reset runs.
  task automatic full_traffic();
    fill_rate = 80;
    fill_auto = 1;
    branch_percent = 20;
    lookup_rate = 100;
    lookup_auto = 1;
    fetched_rate = 50;
    fetched_auto = 1;
    l2_ready_rate = 80;
  endtask

  // Assert rst_n at the next clk negedge for some cycles, then release.
  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk);
    core_reset_command = 1;
    @(posedge clk);
    repeat (low_cycles) @(posedge clk);
    core_reset_command = 2;
    @(posedge clk);
  endtask

  // Test mode takes the core reset straight from the pin, so fill_ready is
  // low right after the first edge that samples rst_n low. Test mode is
  // left again before the release, which then runs as usual.
  task automatic test_mode_reset();
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    if (fill_ready !== 1'b1) begin
      fail("fill_ready low in test mode before the reset");
    end
    core_reset_command = 1;
    @(posedge clk);
    @(negedge clk);
    #1;
    if (fill_ready !== 1'b0 || lkp_rsp_valid !== 1'b0 || l2_req_valid !== 1'b0) begin
      fail($sformatf("fill_ready %b lkp_rsp_valid %b l2_req_valid %b one edge into a reset in test mode", fill_ready,
                     lkp_rsp_valid, l2_req_valid));
    end
    test_mode = 1'b0;
    wait_cycles(8);
    core_reset_command = 2;
    @(posedge clk);
    wait_clear();
    $display("core_reset: test mode reset at edge %0d released at %0d, fill_ready rose at %0d", reset_assert,
             reset_release, ready_rise);

    // the block works after it
    set_install_wait(0);
    clear_counters();
    full_traffic();
    wait_cycles(400);
    quiesce(60);
    sweep(200);
    check_counters("core_reset after test mode");
  endtask

  // Store a footprint of 16 lines in a fresh region and enter it again.
  // The latency runs from the entering line to the first load after it.
  task automatic first_request(int index, output longint latency);
    logic [36:0] region;
    region = {29'h0D1E_0000 + 29'(index * 3), 8'h60 + 8'(index)};
    visit_lines(region, 0, 32'h0000_FFFF);
    flush_trackers();
    fetched_script.push_back({region, 5'd0});
    wait_fetched();
    watch_load(fetched_last_edge);
    wait_watched_load(200);
    latency = l2_watch_load - fetched_last_edge;
  endtask

  // A core reset in the middle of a gap of 15, with lines waiting and
  // l2_req_ready high. Nothing is taken in reset, and L2_GAP reads 0 after it
  // and is set to 15 again during the clear. The first request after the
  // reset must come as early as after a reset with L2_GAP at 0, because no
  // line reaches the L2 queue before a footprint is replayed.
  task automatic gap_reset_trials();
    int delays [6];
    longint reference;
    longint latency;
    longint transfer_edge;
    longint next_edge;
    longint ready_edges;
    int waiting;
    int held;
    int clean;
    delays = '{1, 3, 5, 7, 9, 11};
    quiesce(60);
    l2_ready_rate = 100;

    // first request after a reset with L2_GAP at 0
    pulse_core_reset(6);
    wait_clear();
    first_request(0, reference);
    $display("core_reset: first request after a reset loaded %0d edges after its entering line", reference);
    held = 0;
    clean = 0;
    ready_edges = l2_reset_ready;
    foreach (delays[trial]) begin
      reg_write(12'h014, 32'hF);
      wait_l2_transfer(transfer_edge);
      wait_l2_transfer(transfer_edge);
      wait_cycles(delays[trial]);
      waiting = model.footprint.expected_l2.size();
      pulse_core_reset(4 + trial);
      if (waiting > 0 && l2_last_transfer == transfer_edge && reset_assert + 2 < transfer_edge + 16) begin
        held++;
      end
      else begin
        fail($sformatf("core reset at edge %0d was not within the gap after the transfer at %0d", reset_assert,
                       transfer_edge));
      end

      // L2_GAP during the clear
      fork
        begin
          reg_expect(12'h014, 32'h0, "L2_GAP after core reset");
          reg_write(12'h014, 32'hF);
          reg_expect(12'h014, 32'hF, "L2_GAP written during the clear");
        end
        wait_clear();
      join

      // first request, then a pair 16 edges apart
      first_request(trial + 1, latency);
      if (latency != reference) begin
        fail($sformatf("first request after a reset within a gap loaded %0d edges after its line, %0d without a gap",
                       latency, reference));
      end
      else begin
        clean++;
      end
      wait_l2_transfer(transfer_edge);
      wait_l2_transfer(next_edge);
      if (next_edge - transfer_edge != 16) begin
        fail($sformatf("transfers at %0d and %0d after a reset, L2_GAP 15", transfer_edge, next_edge));
      end
    end
    ready_edges = l2_reset_ready - ready_edges;
    $display("core_reset: %0d resets within a gap of 15, %0d edges in reset with l2_req_ready high, %0d first requests without a gap",
             held, ready_edges, clean);
    if (held == 0 || ready_edges == 0 || clean == 0) begin
      fail("a case of the reset within a gap never occurred");
    end
    reg_write(12'h014, 32'h0);
    quiesce(100);
    check_counters("core_reset after gaps");
  endtask

  // core_reset: rst_n alone in traffic, register transfers across it
  task automatic run_core_reset();
    logic [31:0] value;
    bit done;
    int earlier [2];
    int later [2];
    make_code_space(6, 512);
    make_region_pool(2, 5);
    power_on();
    set_install_wait(0);
    clear_counters();

    // reset in mid-traffic, every port driven through it
    for (int round = 0; round < 3; round++) begin
      full_traffic();
      wait_cycles(1200);
      progress("core_reset traffic");
      fetched_auto = 0;
      fetched_on_ready = {region_pool[round], 5'd4};
      fetched_on_ready_valid = 1;
      stale_blocks.delete();
      foreach (filled_blocks[block]) begin
        stale_blocks.push_back(block);
      end
      pulse_core_reset(6 + round * 3);

      // Stale blocks during and after the clear must miss, and lines fetched
      // during the clear are ignored.
      for (int i = 0; i < 600; i++) begin
        lookup_script.push_back(stale_blocks[i % stale_blocks.size()]);
      end
      for (int i = 0; i < 120; i++) begin
        fetched_script.push_back({37'h1_5000_0000 + 37'(i * 7 + round), 5'(i)});
      end
      fork
        begin
          reg_expect(12'h010, 32'h0, "STATUS during the clear");
          reg_expect(12'h004, 32'h7, "CONTROL after core reset");
          reg_expect(12'h040 + 12'(4 * EVENT_FILL_LINES), 32'h0, "fill counter after core reset");
          set_install_wait(0);
          if (!core_in_reset) begin
            fail("register accesses during the clear took longer than the clear");
          end
        end
        wait_clear();
      join
      $display("core_reset: reset at edge %0d released at %0d, fill_ready rose at %0d", reset_assert, reset_release,
               ready_rise);

      fetched_auto = 1;
      wait_cycles(600);
      quiesce(60);
      sweep(300);
      check_counters($sformatf("core_reset round %0d", round));
      clear_counters();
    end

    // register transfers across a core reset at several phases
    earlier = '{0, 0};
    later = '{0, 0};
    lookup_rate = 100;
    lookup_auto = 1;
    for (int phase = 0; phase < 68; phase++) begin
      int lead;
      bit raised_in_reset;
      lead = phase / 2 - 6;
      raised_in_reset = 0;
      set_control(32'h3);
      fork
        begin
          if (lead < 0) begin
            wait_cycles(-lead);
            raised_in_reset = 1;
          end
          if (phase % 2 == 0) begin
            reg_transfer(1'b1, 12'h00C, 32'h2A, value, done);
          end
          else begin
            reg_transfer(1'b0, 12'h004, 32'h0, value, done);
          end
        end
        begin
          if (lead > 0) begin
            wait_cycles(lead);
          end
          pulse_core_reset(8);
        end
      join
      if (!done) begin
        fail($sformatf("transfer across core reset at phase %0d did not complete", phase));
      end
      wait_clear();
      if (phase % 2 == 0) begin
        reg_read(12'h00C, value);
        if (value != 32'h2A && (raised_in_reset || value != 32'h1)) begin
          fail($sformatf("REPLAY_MIN after a write across core reset at phase %0d reads %h", phase, value));
        end
        $display("core_reset: write across reset, lead %0d cycles, REPLAY_MIN %0d", lead, value);
        earlier[0] += (value == 32'h1);
        later[0] += (value == 32'h2A);
      end
      else begin
        if (value != 32'h7 && (raised_in_reset || value != 32'h3)) begin
          fail($sformatf("CONTROL read across core reset at phase %0d returned %h", phase, value));
        end
        $display("core_reset: read across reset, lead %0d cycles, CONTROL %0d", lead, value);
        earlier[1] += (value == 32'h3);
        later[1] += (value == 32'h7);
      end
      set_replay_min(1);
      set_control(32'h7);
      set_install_wait(0);
    end

    // check that transfers were performed on both sides of a reset
    $display("core_reset: writes across reset performed before it %0d, after it %0d; reads before %0d, after %0d",
             earlier[0], later[0], earlier[1], later[1]);
    if (earlier[0] == 0 || later[0] == 0 || earlier[1] == 0 || later[1] == 0) begin
      fail("a transfer across core reset was never performed on one side of it");
    end

    // after the last reset, a clean stretch
    quiesce(60);
    clear_counters();
    full_traffic();
    wait_cycles(1000);
    quiesce(60);
    sweep(400);
    check_counters("core_reset");
    test_mode_reset();
    gap_reset_trials();
  endtask

  // Assert cfg_rst_n at this falling edge and end the open transfer.
  task automatic cfg_reset_low();
    cfg_rst_n = 1'b0;
    cfg_reset_assert = cfg_cycle + 1;
    cfg_in_reset = 1;
    cfg_abort = 1;
  endtask

  // cfg_reset: cfg_rst_n alone while the core keeps working
  // In the last two rounds the reset leads the request by two and three
  // edges, so the port is already closed and the write is never performed.
  task automatic run_cfg_reset();
    logic [31:0] value;
    bit done;
    int performed;
    int lost;
    performed = 0;
    lost = 0;
    make_code_space(6, 512);
    make_region_pool(2, 5);
    power_on();
    set_install_wait(0);
    set_replay_min(2);
    clear_counters();
    full_traffic();
    for (int round = 0; round < 8; round++) begin
      fetched_auto = 0;
      wait_cycles(40);
      if (round < 6) begin
        fork
          begin
            reg_transfer(1'b1, 12'h00C, 32'h3, value, done);
          end
          begin
            repeat (1 + round) @(negedge cfg_clk);
            cfg_reset_low();
          end
        join
      end
      else begin
        @(negedge cfg_clk);
        cfg_reset_low();
        repeat (round - 4) @(negedge cfg_clk);
        reg_wr = 1'b1;
        reg_addr = 12'h00C;
        reg_wdata = 32'h3;
        reg_req = 1'b1;
        repeat (2) @(negedge cfg_clk);
      end
      reg_req = 1'b0;
      repeat (6) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      cfg_abort = 0;

      // raise the next request so that cfg edge R+3 samples it
      @(negedge cfg_clk);
      @(negedge cfg_clk);
      cfg_in_reset = 0;
      reg_read(12'h000, value);
      if (value != 32'h42544250) begin
        fail($sformatf("first read after configuration reset returns %h", value));
      end
      reg_expect(12'h008, 32'h0, "INSTALL_WAIT after configuration reset");
      reg_read(12'h00C, value);
      if (value != 32'h2 && value != 32'h3) begin
        fail($sformatf("REPLAY_MIN after an interrupted write reads %h", value));
      end
      performed += (value == 32'h3);
      lost += (value == 32'h2);
      set_replay_min(2);
      fetched_auto = 1;
      $display("cfg_reset: round %0d, interrupted write left REPLAY_MIN %0d", round, value);
      wait_cycles(300 + int'(test_below(300)));
    end
    $display("cfg_reset: %0d interrupted writes performed, %0d not performed", performed, lost);
    if (performed == 0 || lost == 0) begin
      fail("interrupted writes were all performed or all lost");
    end
    progress("cfg_reset");
    fetched_auto = 0;
    quiesce(80);
    sweep(500);
    check_counters("cfg_reset");
  endtask

  // L2_GAP field, its byte addresses and the words one address bit away
  task automatic gap_register();
    logic [11:0] neighbours [7];
    neighbours = '{12'h01C, 12'h034, 12'h094, 12'h114, 12'h214, 12'h414, 12'h814};
    reg_write(12'h014, 32'hFFFF_FFFF);
    reg_expect(12'h014, 32'hF, "L2_GAP all ones");
    reg_write(12'h014, 32'h1234_5675);
    reg_expect(12'h014, 32'h5, "L2_GAP with upper bits set");
    reg_write(12'h014, 32'hFFFF_FFF0);
    reg_expect(12'h014, 32'h0, "L2_GAP upper bits alone");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      reg_write(12'h014, 32'h1 << bit_index);
      reg_expect(12'h014, 32'h1 << bit_index, $sformatf("L2_GAP bit %0d", bit_index));
    end
    reg_write(12'h017, 32'hFFFF_FF6A);
    reg_expect(12'h014, 32'hA, "L2_GAP written through byte address 0x017");
    reg_expect(12'h015, 32'hA, "L2_GAP through byte address 0x015");

    // other registers keep their values
    reg_expect(12'h004, 32'h7, "CONTROL after L2_GAP writes");
    reg_expect(12'h008, 32'h34, "INSTALL_WAIT after L2_GAP writes");
    reg_expect(12'h00C, 32'h5, "REPLAY_MIN after L2_GAP writes");
    reg_expect(12'h010, 32'h2, "STATUS after L2_GAP writes");

    // neighbours read 0 and their writes leave L2_GAP alone
    reg_write(12'h014, 32'hF);
    foreach (neighbours[i]) begin
      reg_expect(neighbours[i], 32'h0, "unlisted beside L2_GAP");
      reg_write(neighbours[i], 32'h0);
    end
    reg_write(12'h004, 32'h7);
    reg_write(12'h010, 32'h0);
    reg_expect(12'h014, 32'hF, "L2_GAP after writes to other words");
    reg_write(12'h014, 32'h0);
    reg_expect(12'h014, 32'h0, "L2_GAP cleared");
    $display("registers: L2_GAP read back at reset, with ignored bits, per bit and beside %0d unlisted words",
             $size(neighbours));
  endtask

  // registers: reset values, fields, counters, clear on write, misaligned flag
  task automatic run_registers();
    logic [31:0] value;
    fill_item_t item;
    make_code_space(4, 512);
    make_region_pool(2, 5);
    power_on();

    // reset values and unlisted addresses
    reg_expect(12'h000, 32'h42544250, "ID");
    reg_expect(12'h004, 32'h7, "CONTROL");
    reg_expect(12'h008, 32'd8, "INSTALL_WAIT");
    reg_expect(12'h00C, 32'd1, "REPLAY_MIN");
    reg_expect(12'h010, 32'h2, "STATUS");
    reg_expect(12'h014, 32'h0, "L2_GAP");
    for (int i = 0; i < EVENTS; i++) begin
      reg_expect(12'h040 + 12'(4 * i), 32'h0, $sformatf("COUNTER %0d", i));
    end
    reg_expect(12'h018, 32'h0, "unlisted");
    reg_expect(12'h03C, 32'h0, "unlisted");
    reg_expect(12'h070, 32'h0, "unlisted");
    reg_expect(12'h100, 32'h0, "unlisted");
    reg_expect(12'hFFC, 32'h0, "unlisted");

    // fields and ignored writes
    reg_write(12'h004, 32'hFFFF_FFF8);
    reg_expect(12'h004, 32'h0, "CONTROL upper bits");
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_expect(12'h004, 32'h7, "CONTROL all ones");
    reg_write(12'h008, 32'h0000_1234);
    reg_expect(12'h008, 32'h34, "INSTALL_WAIT field");
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_expect(12'h00C, 32'h3F, "REPLAY_MIN field");
    reg_write(12'h00D, 32'h5);
    reg_expect(12'h00C, 32'h5, "REPLAY_MIN through byte address 0x00D");
    reg_expect(12'h00B, 32'h34, "INSTALL_WAIT through byte address 0x00B");
    reg_expect(12'h006, 32'h7, "CONTROL through byte address 0x006");
    reg_write(12'h000, 32'h0);
    reg_expect(12'h000, 32'h42544250, "ID after a write");
    reg_write(12'h018, 32'hFFFF_FFFF);
    reg_write(12'h200, 32'hFFFF_FFFF);
    reg_expect(12'h018, 32'h0, "unlisted after a write");
    reg_expect(12'h200, 32'h0, "unlisted after a write");
    reg_expect(12'h014, 32'h0, "L2_GAP after unlisted writes");
    reg_write(12'h010, 32'hFFFF_FFFE);
    reg_expect(12'h010, 32'h2, "STATUS after writing read-only bits");
    reg_expect(12'h004, 32'h7, "CONTROL after unlisted writes");
    gap_register();
    set_install_wait(0);
    set_replay_min(1);
    clear_counters();

    // traffic with misaligned fills, L2_GAP rewritten on the way
    fill_misaligned = 1;
    full_traffic();
    for (int step = 0; step < 10; step++) begin
      reg_write(12'h014, next_random(test_state));
      wait_cycles(150);
    end
    reg_write(12'h014, 32'h0);
    quiesce(60);
    fill_misaligned = 0;
    $display("registers: %0d of %0d L2 requests loaded under a gap, least spacing %0d", l2_loads_gapped,
             l2_loads_checked, l2_least_gapped);
    if (l2_loads_gapped == 0) begin
      fail("no L2 request was loaded under a gap in traffic");
    end
    check_counters("registers");
    if (model.misaligned == 0) begin
      fail("no misaligned fill was sent");
    end
    reg_expect(12'h010, 32'h3, "STATUS with the misaligned flag");
    reg_write(12'h010, 32'h0);
    reg_expect(12'h010, 32'h3, "STATUS after writing 0");
    reg_write(12'h010, 32'h1);
    reg_expect(12'h010, 32'h2, "STATUS after writing 1 to clear");

    // any write clears a counter
    for (int i = 0; i < EVENTS; i++) begin
      reg_write(12'h040 + 12'(4 * i), 32'(i));
      reg_expect(12'h040 + 12'(4 * i), 32'h0, $sformatf("COUNTER %0d after a write", i));
    end
    clear_counters();

    // one misaligned fill, looked up at its line
    item.address = {random_code_line(test_state), 6'h24};
    item.way = 3'd3;
    item.data = make_code(40, test_state);
    fill_script.push_back(item);
    quiesce(40);
    model.buffer.settle();
    lookup_script.push_back({item.address[47:6], 1'b0});
    lookup_script.push_back({item.address[47:6], 1'b1});
    wait_cycles(10);
    reg_expect(12'h010, 32'h3, "STATUS after one misaligned fill");
    reg_expect(12'h040 + 12'(4 * EVENT_MISALIGNED), 32'h1, "misaligned counter");

    // entries formed before install_en falls are still installed
    lookup_bank = 2;
    lookup_rate = 100;
    lookup_auto = 1;
    wait_cycles(10);
    for (int i = 0; i < 6; i++) begin
      item.address = {32'h7777_0000, 8'(i * 4 + 16), 2'b01, 6'd0};
      item.way = 3'(i);
      item.data = make_code(50, test_state);
      item.data[31:0] = 32'h14000004;
      for (int slot = 8; slot < 16; slot++) begin
        item.data[32 * slot +: 32] = make_plain(test_state);
      end
      fill_script.push_back(item);
      lookup_script.push_back({item.address[47:6], 1'b0});
    end
    while (fill_script.size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(60);
    set_control(32'h6);
    lookup_auto = 0;
    lookup_bank = -1;
    quiesce(40);
    model.buffer.settle();
    for (int i = 0; i < 6; i++) begin
      lookup_script.push_back({32'h7777_0000, 8'(i * 4 + 16), 2'b01, 1'b0});
    end
    wait_cycles(20);

    // install_en off: lines taken and counted, nothing installed
    clear_counters();
    fill_rate = 100;
    fill_auto = 1;
    lookup_auto = 1;
    lookup_rate = 100;
    wait_cycles(400);
    quiesce(60);
    check_counters("install disabled");
    set_control(32'h7);
    fill_auto = 1;
    wait_cycles(400);
    quiesce(60);
    sweep(600);

    // footprint_en off: fetched lines ignored
    set_control(32'h5);
    fetched_auto = 1;
    fetched_rate = 80;
    wait_cycles(300);
    quiesce(40);
    set_control(32'h7);
    check_counters("footprint disabled");
  endtask

  // predecode: every form in every slot, offsets at both signs and the wrap
  task automatic run_predecode();
    fill_item_t item;
    logic [41:0] line;
    int form;
    power_on();
    set_install_wait(0);
    clear_counters();

    // the bench's own forms against the model's decoder
    for (int i = 0; i < 4000; i++) begin
      logic [31:0] word;
      form = i % 23;
      word = make_form(form, test_state);
      if (btbp_slot_decoder::kind(word) != form_kind(form)) begin
        fail($sformatf("form %0d word %h decodes to %0d in the model", form, word, btbp_slot_decoder::kind(word)));
      end
    end

    // one or two branches at every position, near misses before and between
    line = 42'h155_0000_0000;
    for (int i = 0; i < 14 * 8; i++) begin
      item.address = {line + 42'(i), 6'd0};
      item.way = 3'(i);
      for (int half = 0; half < 2; half++) begin
        int first;
        int second;
        first = ((i / 14) + 3 * half) % 8;
        second = first + 1 + int'(test_below(8 - first));
        for (int slot = 0; slot < 8; slot++) begin
          if (slot == first) begin
            form = (i + 7 * half) % 14;
          end
          else if (slot == second) begin
            form = (i * 5 + half) % 14;
          end
          else if (slot < second || test_below(3) != 0) begin
            form = 14 + int'(test_below(9));
          end
          else begin
            form = int'(test_below(14));
          end
          item.data[32 * (8 * half + slot) +: 32] = make_form(form, test_state);
        end
      end
      fill_script.push_back(item);
    end

    // branch counts 0 to 8 in each fetch block
    for (int i = 0; i < 81; i++) begin
      item.address = {line + 42'h400 + 42'(i), 6'd0};
      item.way = 3'(i + 3);
      for (int slot = 0; slot < 16; slot++) begin
        item.data[32 * slot +: 32] = make_plain(test_state);
      end
      for (int half = 0; half < 2; half++) begin
        int count;
        count = (half == 0) ? i % 9 : i / 9;
        for (int k = 0; k < count; k++) begin
          int slot;
          slot = 8 * half + ((k * 3 + i) % 8);
          while (btbp_slot_decoder::kind(item.data[32 * slot +: 32]) != KIND_NONE) begin
            slot = 8 * half + ((slot + 1) % 8);
          end
          form = int'(test_below(14));
          item.data[32 * slot +: 32] = make_form(form, test_state);
        end
      end
      fill_script.push_back(item);
    end

    // largest offsets both ways, at the top and bottom of the address space
    for (int k = 0; k < 32; k++) begin
      logic [31:0] words [16];
      words = '{32'h15FFFFFF, 32'h16000000, 32'h943FFFFF, 32'h97000001, 32'h547FFFE0, 32'h54800010,
                32'hB47FFFE0, 32'h3780001F, 32'h377FFFE0, 32'hB5800000, 32'h14000001, 32'h17FFFFFF,
                32'hD65F0BFF, 32'hD73F0C22, 32'h54FFFFFF, 32'h1400003F};
      case (k / 8)
        0: line = 42'h3FF_FFFF_FFF8 + 42'(k % 8);
        1: line = 42'h0 + 42'(k % 8);
        2: line = 42'h000_01FF_FFFC + 42'(k % 8);
        default: line = 42'h3FF_FFE0_0000 + 42'(k % 8);
      endcase
      item.address = {line, 6'd0};
      item.way = 3'(k);
      for (int slot = 0; slot < 16; slot++) begin
        item.data[32 * slot +: 32] = words[(slot + 2 * (k % 8)) % 16];
      end
      fill_script.push_back(item);
    end
    fill_rate = 100;
    quiesce(80);
    sweep(4000);

    // random lines dense with branches and near misses
    make_code_space(4, 1024);
    branch_percent = 60;
    fill_auto = 1;
    wait_cycles(800);
    quiesce(80);
    sweep(3000);
    check_counters("predecode");
  endtask

  // MBIST, passing or with a stuck bit in bank 5
  task automatic run_mbist(bit fault);
    logic [31:0] value;
    longint cycles;
    int waited;
    make_code_space(4, 1024);
    power_on();
    set_install_wait(0);
    reg_expect(12'h010, 32'h2, "STATUS before MBIST");

    // content to lose
    fill_rate = 100;
    fill_auto = 1;
    branch_percent = 25;
    wait_cycles(400);
    quiesce(60);
    if (!fault) begin
      sweep(300);
    end

    // run MBIST with lookups, fills and fetched lines pending
    clear_counters();
    @(negedge clk);
    mbist_en = 1'b1;
    mbist_rise = cycle + 1;
    model.buffer.clear_arrays();
    model.footprint.clear_table();
    wait_cycles(10);
    lookup_force_miss = 1;
    lookup_rate = 30;
    lookup_auto = !fault;
    fill_script.push_back(make_line());
    fetched_counts = 0;
    for (int k = 0; k < 40; k++) begin
      fetched_script.push_back({37'h0A5A_5A00 + 37'(k), 5'(k)});
    end
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 30000) begin
      @(negedge clk);
      waited++;
    end
    mbist_done_edge = cycle + 1;
    cycles = mbist_done_edge - mbist_rise;
    lookup_auto = 0;
    wait_cycles(8);
    lookup_force_miss = 0;
    if (!fault) begin
      $display("FIGURE mbist_cycles %0d", cycles);
    end
    else begin
      $display("mbist_fault: done after %0d cycles", cycles);
    end
    if (mbist_done !== 1'b1) begin
      fail("mbist_done never rose");
    end
    if (cycles > 20000) begin
      fail($sformatf("MBIST took %0d cycles, over 20000", cycles));
    end
    if (mbist_fail !== fault) begin
      fail($sformatf("mbist_fail is %b", mbist_fail));
    end
    wait_cycles(40);
    if (mbist_done !== 1'b1 || mbist_fail !== fault) begin
      fail("MBIST results not static");
    end
    reg_read(12'h010, value);
    if (value[3:1] !== {fault, 2'b11}) begin
      fail($sformatf("STATUS after MBIST reads %h", value));
    end
    if (fault && value[8:4] !== 5'd10) begin
      fail($sformatf("failing macro reads %0d, expected 10", value[8:4]));
    end
    $display("%s: STATUS %h, failing macro %0d", test_name, value, value[8:4]);
    reg_expect(12'h040 + 12'(4 * EVENT_REGION_ENTRIES), 32'h0, "region entries from lines fetched during MBIST");

    // results fall with mbist_en, then the buffer works from empty
    @(negedge clk);
    mbist_en = 1'b0;
    wait_cycles(10);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail("MBIST results did not fall with mbist_en");
    end
    mbist_rise = -1;
    if (!fault) begin
      model.buffer.settle();
      sweep(300);
      fill_auto = 1;
      lookup_auto = 1;
      lookup_rate = 60;
      wait_cycles(600);
      quiesce(60);
      sweep(600);
    end
  endtask

  // random: mixed traffic with back-pressure
  task automatic run_random();
    int tags;
    int span;
    int sets;
    int per_set;
    tags = 3 + int'(test_below(4));
    span = 128 << test_below(4);
    sets = 1 + int'(test_below(3));
    per_set = 4 + int'(test_below(4));
    make_code_space(tags, span);
    make_region_pool(sets, per_set);
    power_on();
    set_install_wait(0);
    clear_counters();
    for (int phase = 0; phase < 10; phase++) begin
      fill_rate = 20 + int'(test_below(81));
      fill_auto = 1;
      branch_percent = 5 + int'(test_below(40));
      lookup_rate = int'(test_below(101));
      lookup_bank = (test_below(4) == 0) ? int'(test_below(8)) : -1;
      lookup_auto = 1;
      fetched_rate = int'(test_below(101));
      fetched_auto = 1;
      l2_ready_rate = (test_below(3) == 0) ? int'(test_below(20)) : 50 + int'(test_below(51));
      wait_cycles(600 + int'(test_below(600)));
      progress($sformatf("random phase %0d", phase));
      if (phase % 3 == 2) begin
        quiesce(60);
        sweep(200);
        set_replay_min(test_below(6));
      end
    end
    lookup_bank = -1;
    quiesce(100);
    sweep(1000);
    check_counters("random");
  endtask

  // watchdog
  initial begin
    longint limit;
    limit = 80000;
    wait (test_name.len() > 0);
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    finish_run();
  end

  // run selection
  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    cfg_cycle = 0;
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
    fill_rate = 0;
    fill_auto = 0;
    fill_misaligned = 0;
    branch_percent = 15;
    lookup_rate = 0;
    lookup_auto = 0;
    lookup_bank = -1;
    lookup_force_miss = 0;
    lookup_probe = 0;
    lookup_fixed_on = 0;
    lookup_fixed_block = '0;
    fetched_rate = 0;
    fetched_auto = 0;
    fetched_counts = 0;
    l2_ready_rate = 100;
    code_span = 1024;
    fill_holding = 0;
    reset_assert = -1;
    reset_release = -1;
    ready_rise = -1;
    core_in_reset = 0;
    core_reset_command = 0;
    mbist_rise = -1;
    mbist_done_edge = -1;
    window_start = -1;
    window_end = -1;
    window_lines = 0;
    cfg_abort = 0;
    replay_gate = 1;
    footprint_loose = 0;
    filler_count = 0;
    held_busy_table = 0;
    held_fresh_victim = 0;
    held_replays = 0;
    watch_region = '1;
    watch_count = 0;
    watch_first = 0;
    watch_last = 0;
    ack_rises = 0;
    l2_waiting = 0;
    l2_valid_previous = 0;
    l2_ready_previous = 0;
    l2_exact = 0;
    l2_pair_clean = 0;
    l2_last_transfer = -1;
    l2_last_load = -1;
    l2_transfer_total = 0;
    l2_loads_checked = 0;
    l2_loads_gapped = 0;
    l2_loads_exact = 0;
    l2_write_waits = 0;
    l2_reset_ready = 0;
    l2_least_gapped = -1;
    l2_burst_pairs = 0;
    l2_burst_least = -1;
    l2_burst_at_gap = 0;
    gap_write_first = 0;
    gap_write_last = -1;
    fetched_last_edge = -1;
    gap_next = 0;
    gap_supply = 0;
    l2_watch_from = 0;
    l2_watch_load = -1;
    l2_waiting_addr = '0;
    core_reset_count = 0;
    cfg_reset_assert = -1;
    cfg_in_reset = 0;
    model = new();
    model_reset();
    make_code_space(4, 1024);
    region_pool.push_back(37'h1);
    fetch_region = 37'h1;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    drive_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    test_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 1);
    void'(next_random(drive_state));
    void'(next_random(test_state));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "bank_loop": run_bank_loop();
      "refill": run_refill();
      "regions": run_regions();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "registers": run_registers();
      "predecode": run_predecode();
      "mbist": run_mbist(0);
      "mbist_fault": run_mbist(1);
      "random": run_random();
      "footprint": run_footprint();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%s: finished at cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule
