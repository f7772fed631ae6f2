// Install wait limit written under load

`timescale 1ps / 1ps

module install_wait_tb;

  import btbp_pkg::*;

  localparam int PERIOD = 889;
  localparam int CFG_PERIOD = 4000;
  localparam int BANK = 5;
  localparam int FILL_LIMIT = 2000;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int STREAM_LINES = 16;
  localparam int WRITE_LEAD = 48;
  localparam longint CLK_TIME = 2 * (PERIOD / 2);
  localparam longint CFG_TIME = 2 * (CFG_PERIOD / 2);

  localparam logic [11:0] ADDR_INSTALL_WAIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_INSTALLS = 12'h040 + 12'(4 * EVENT_INSTALLS);
  localparam logic [11:0] ADDR_DROPS = 12'h040 + 12'(4 * EVENT_INSTALL_DROPS);

  localparam logic [31:0] NOP = 32'hD503_201F;

  // The looped block sits in the starved bank, in a set that no entry uses
  localparam logic [42:0] LOOP_BLOCK = {32'h0F0F_0F0F, 8'hFF, 2'(BANK >> 1), 1'(BANK)};

  typedef struct {
    bit          probe;
    logic [42:0] block;
  } lookup_t;

  typedef struct {
    logic        hit;
    logic [2:0]  way;
    logic [2:0]  kind;
    logic [2:0]  offset;
    logic [47:0] target;
  } result_t;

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

  longint  cycle = 0;
  int      errors = 0;
  int      lines_taken = 0;
  int      loop_lookups = 0;
  bit      loop_on = 0;
  lookup_t issued[$];
  lookup_t probes[$];
  result_t results[$];

  // write edges of INSTALL_WAIT and drop cycles of the starved bank
  logic [7:0] limit_seen = 8'd8;
  longint     limit_edge = -1;
  logic [1:0] slots_at_write;
  longint     drop_cycles[$];

  task automatic fail(string text);
    errors++;
    $display("install wait: FAIL at cycle %0d, %s", cycle, text);
  endtask

  longint clk_rise = 0;

  always @(posedge clk) begin
    cycle++;
    clk_rise = $time;
  end

  // Stop a run that hangs
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("install wait: FAIL, time limit of %0d cycles", TIMEOUT_CYCLES);
    $fatal(1, "install wait: time limit");
  end

  // Watch the limit register and the starved bank
  // These are the only internal reads. The register port shows a write only
  // to within its handshake, so the edge at which the core loads the new limit
  // and the cycle of each drop are taken from inside to check the extra cycle
  // of the banks exactly. The write buffer's valid bits at that edge show that
  // entries really wait in the bank when the limit changes. The drop event is
  // registered, so it shows a drop one cycle late. The bank instance is the
  // one of BANK.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && dut.wait_limit !== limit_seen) begin
      limit_seen = dut.wait_limit;
      limit_edge = cycle;
      slots_at_write = dut.u_buffer.u_bank5.entry_valid;
    end
    if (rst_n === 1'b1 && dut.u_buffer.bank_drop[BANK] === 1'b1) begin
      drop_cycles.push_back(cycle - 1);
    end
  end

  // Drive the lookup port, the loop ahead of any probe
  always @(negedge clk) begin
    lookup_t request;
    lkp_valid = 1'b0;
    if (rst_n === 1'b1 && (loop_on || probes.size() != 0)) begin
      if (loop_on) begin
        request = '{probe: 1'b0, block: LOOP_BLOCK};
        loop_lookups++;
      end else begin
        request = probes.pop_front();
      end
      lkp_valid = 1'b1;
      lkp_addr = request.block;
      issued.push_back(request);
    end
  end

  // Collect the responses in order
  always @(negedge clk) begin
    lookup_t request;
    result_t result;
    if (rst_n === 1'b1 && lkp_rsp_valid === 1'b1) begin
      if (issued.size() == 0) begin
        fail("lookup response with no lookup sampled");
      end else begin
        request = issued.pop_front();
        result = '{lkp_rsp_hit, lkp_rsp_way, lkp_rsp_br0_type, lkp_rsp_br0_offset, lkp_rsp_br0_target};
        if (request.probe) begin
          results.push_back(result);
        end else if (result.hit !== 1'b0) begin
          fail("the looped block hit, though it was never filled");
        end
      end
    end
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

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_transfer(1'b1, address, data, value);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    reg_transfer(1'b0, address, 32'h0, value);
  endtask

  // Write INSTALL_WAIT and wait for the core to load it
  task automatic set_install_wait(logic [7:0] limit);
    logic [31:0] value;
    bit          change;
    change = (limit != limit_seen);
    limit_edge = -1;
    reg_write(ADDR_INSTALL_WAIT, {24'd0, limit});
    if (limit != limit_seen || (change && limit_edge < 0)) begin
      fail($sformatf("INSTALL_WAIT = %0d not seen in the core after the acknowledge", limit));
    end
    reg_read(ADDR_INSTALL_WAIT, value);
    if (value !== {24'd0, limit}) begin
      fail($sformatf("INSTALL_WAIT reads %0d after a write of %0d", value, limit));
    end
  endtask

  task automatic clear_counters();
    reg_write(ADDR_INSTALLS, 32'h0);
    reg_write(ADDR_DROPS, 32'h0);
  endtask

  task automatic counters_expect(string where, int installs, int drops);
    logic [31:0] value;
    reg_read(ADDR_INSTALLS, value);
    if (value !== 32'(installs)) begin
      fail($sformatf("%s: EVENT_INSTALLS reads %0d, expected %0d", where, value, installs));
    end
    reg_read(ADDR_DROPS, value);
    if (value !== 32'(drops)) begin
      fail($sformatf("%s: EVENT_INSTALL_DROPS reads %0d, expected %0d", where, value, drops));
    end
  endtask

  // Entry k of a group, each in its own set of the starved bank
  // Groups below 64 give every entry its own partial tag.
  function automatic logic [42:0] block_of(int group, int k);
    return {32'h5100_0000 + 32'(group * 256 + k), 8'(group * 32 + k), 2'(BANK >> 1), 1'(BANK)};
  endfunction

  function automatic logic [25:0] offset_of(int group, int k);
    return 26'(group * 64 + k + 1);
  endfunction

  function automatic logic [47:0] target_of(int group, int k);
    return {block_of(group, k), 5'd0} + {20'd0, offset_of(group, k), 2'b00};
  endfunction

  // Offer one line with a jump in the first slot of the starved bank's half
  task automatic fill_line(int group, int k);
    logic [42:0] block;
    int waited;
    block = block_of(group, k);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_addr = {block[42:1], 6'd0};
    fill_way = 3'(k);
    for (int slot = 0; slot < 16; slot++) begin
      fill_data[32 * slot +: 32] = NOP;
    end
    fill_data[32 * (8 * (BANK % 2)) +: 32] = {6'b000101, offset_of(group, k)};
    waited = 0;
    while (fill_ready !== 1'b1 && waited < FILL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (fill_ready !== 1'b1) begin
      fail($sformatf("line %0d of group %0d not taken in %0d cycles", k, group, FILL_LIMIT));
    end
    @(negedge clk);
    fill_valid = 1'b0;
    lines_taken++;
  endtask

  task automatic fill_lines(int group, int count);
    for (int k = 0; k < count; k++) begin
      fill_line(group, k);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_loop();
    loop_on = 1;
    wait_cycles(10);
  endtask

  task automatic stop_loop();
    loop_on = 0;
    wait_cycles(60);
  endtask

  // Look up every entry of a group, the first dropped ones missing
  task automatic probe_entries(string where, int group, int count, int dropped);
    result_t result;
    int hits;
    int waited;
    results.delete();
    for (int k = 0; k < count; k++) begin
      probes.push_back('{probe: 1'b1, block: block_of(group, k)});
    end
    waited = 0;
    while (results.size() < count && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (results.size() != count) begin
      fail($sformatf("%s: %0d probe responses of %0d", where, results.size(), count));
      return;
    end
    hits = 0;
    for (int k = 0; k < count; k++) begin
      result = results[k];
      hits += result.hit;
      if (result.hit !== (k >= dropped)) begin
        fail($sformatf("%s: entry %0d hit %b, expected %b", where, k, result.hit, k >= dropped));
      end else if (result.hit && (result.way !== 3'(k) || result.kind !== KIND_JUMP || result.offset !== 3'd0
                                  || result.target !== target_of(group, k))) begin
        fail($sformatf("%s: entry %0d way %0d kind %0d offset %0d target %h", where, k, result.way, result.kind,
                       result.offset, result.target));
      end
    end
  endtask

  // Count the drops of the starved bank before and after the write's edge
  task automatic drops_around(longint write_edge, output int earlier, output int later, output longint first);
    earlier = 0;
    later = 0;
    first = -1;
    foreach (drop_cycles[i]) begin
      if (drop_cycles[i] > write_edge) begin
        later++;
        if (first < 0) begin
          first = drop_cycles[i];
        end
      end else begin
        earlier++;
      end
    end
  endtask

  // Change the limit while a stream of entries waits and drops
  // Some entries expire under the old limit and others wait when the new one
  // arrives. The loop is held until the waiting entries are far past the old
  // limit but short of the new one, and all of them must install once it
  // stops. The shift moves the lines against the write one cycle at a time.
  task automatic stream_trial(string where, int group, int shift, logic [7:0] old_limit, logic [7:0] new_limit,
                              int hold, output bit drop_at_write, output bit both_waiting);
    longint write_edge;
    longint raise_time;
    longint raise_edge;
    longint start_edge;
    longint first;
    int     delay;
    int     earlier;
    int     later;
    int     waited;

    set_install_wait(old_limit);
    clear_counters();
    drop_cycles.delete();
    lines_taken = 0;
    start_loop();

    // pick the cfg_clk edge of the write and start the lines ahead of it
    // The request is raised only at a cfg_clk edge in the middle half of a
    // clk cycle, so that the synchronizer takes it at the next clk edge and
    // the write lands a fixed number of cycles after the lines start.
    @(negedge cfg_clk);
    delay = 0;
    do begin
      delay++;
      raise_time = $time + delay * CFG_TIME - clk_rise;
      raise_edge = cycle + (raise_time + CLK_TIME - 1) / CLK_TIME;
    end while (((raise_time % CLK_TIME) * 4) / CLK_TIME inside {0, 3} || raise_edge < cycle + WRITE_LEAD + 2);
    start_edge = raise_edge - WRITE_LEAD + shift;
    fork
      begin
        while (cycle < start_edge) begin
          @(negedge clk);
        end
        fill_lines(group, STREAM_LINES);
      end
    join_none
    repeat (delay - 1) @(negedge cfg_clk);
    set_install_wait(new_limit);
    write_edge = limit_edge;
    both_waiting = (slots_at_write === 2'b11);

    // split the drops at the write and read the counters in the loop
    drops_around(write_edge, earlier, later, first);
    drop_at_write = 0;
    foreach (drop_cycles[i]) begin
      drop_at_write |= (drop_cycles[i] == write_edge);
    end
    if (earlier == 0) begin
      fail($sformatf("%s: no entry expired under INSTALL_WAIT = %0d before the write", where, old_limit));
    end
    if (STREAM_LINES - earlier < 2) begin
      fail($sformatf("%s: %0d entries left waiting at the write, 2 or more needed", where, STREAM_LINES - earlier));
    end
    counters_expect({where, ", loop running"}, 0, earlier);

    // hold the loop, then check that nothing dropped after the write
    if (cycle >= write_edge + hold) begin
      fail($sformatf("%s: register reads ran to cycle %0d, past the hold to %0d", where, cycle, write_edge + hold));
    end
    while (cycle < write_edge + hold) begin
      @(negedge clk);
    end
    drops_around(write_edge, earlier, later, first);
    if (later != 0) begin
      fail($sformatf("%s: entry dropped in cycle %0d, with INSTALL_WAIT = %0d in force from cycle %0d", where, first,
                     new_limit, write_edge + 1));
    end

    // install the survivors and find them
    stop_loop();
    waited = 0;
    while (lines_taken != STREAM_LINES && waited < FILL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    wait fork;
    wait_cycles(60);
    counters_expect({where, ", loop stopped"}, STREAM_LINES - earlier, earlier);
    probe_entries(where, group, STREAM_LINES, earlier);
    $display("install wait: %s, write at edge %0d, %0d cycles after the lines, write buffer valid %b, %s", where,
             write_edge, write_edge - start_edge, slots_at_write,
             $sformatf("%0d drops up to it%s, %0d after, %0d installs", earlier,
                       drop_at_write ? " (one in the first cycle after it)" : "", later, STREAM_LINES - earlier));
  endtask

  // Sweep the start of the lines over one period of the old limit
  // The bank's two entries often arrive and expire together, so a write can
  // find the bank empty for a cycle or two. At least half of the trials must
  // find both entries waiting, and at least one must drop an entry in the
  // first cycle after the write, where the banks still judge by the old limit.
  task automatic stream_sweep(string where, int first_group, logic [7:0] old_limit, logic [7:0] new_limit, int hold,
                              int last_hold);
    int trials;
    int at_write;
    int waiting;
    bit drop_at_write;
    bit both_waiting;
    trials = int'(old_limit) + 4;
    at_write = 0;
    waiting = 0;
    $display("install wait: %s, INSTALL_WAIT %0d to %0d in %0d trials of %0d lines", where, old_limit, new_limit,
             trials, STREAM_LINES);
    for (int shift = 0; shift < trials; shift++) begin
      stream_trial($sformatf("%s, trial %0d", where, shift), first_group + shift, shift, old_limit, new_limit,
                   shift == trials - 1 ? last_hold : hold, drop_at_write, both_waiting);
      at_write += drop_at_write;
      waiting += both_waiting;
    end
    $display("install wait: %s, %0d of %0d trials with both entries waiting at the write, %0d with a drop %s", where,
             waiting, trials, at_write, "in the first cycle after it");
    if (2 * waiting < trials) begin
      fail($sformatf("%s: both entries waited at the write in only %0d of %0d trials", where, waiting, trials));
    end
    if (at_write == 0) begin
      fail($sformatf("%s: no trial dropped an entry in the first cycle after the write", where));
    end
  endtask

  initial begin
    logic [31:0] status;
    longint      write_edge;
    longint      first;
    int          earlier;
    int          later;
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
    $display("install wait: clear done at cycle %0d", cycle);

    // Phase 1: 0 to 3 with saturated entries
    // Five entries wait with the limit off, two in the bank and three in the
    // install queue, until the ages of the bank's entries stop at 255. The
    // write of 3 must then drop the oldest in the second cycle after the
    // core loads it, and every other entry once it reaches 3.
    $display("install wait: phase 1, INSTALL_WAIT 0 to 3 with saturated entries");
    set_install_wait(8'd0);
    clear_counters();
    drop_cycles.delete();
    start_loop();
    $display("install wait: phase 1, bank %0d looked up every cycle from cycle %0d", BANK, cycle);
    fill_lines(1, 5);
    wait_cycles(300);
    counters_expect("phase 1, 300 cycles at INSTALL_WAIT = 0", 0, 0);
    set_install_wait(8'd3);
    write_edge = limit_edge;
    if (slots_at_write !== 2'b11) begin
      fail($sformatf("phase 1: write buffer valid %b at the write, both entries should wait", slots_at_write));
    end
    wait_cycles(100);
    drops_around(write_edge, earlier, later, first);
    $display("install wait: phase 1, write at edge %0d, first drop in cycle %0d, %0d drops before and %0d after it",
             write_edge, first, earlier, later);
    if (earlier != 0 || later != 5) begin
      fail($sformatf("phase 1: %0d drops before the write and %0d after it, 0 and 5 expected", earlier, later));
    end
    if (first != write_edge + 1) begin
      fail($sformatf("phase 1: first drop in cycle %0d, expected %0d, the second cycle after the write", first,
                     write_edge + 1));
    end
    counters_expect("phase 1, loop running", 0, 5);
    stop_loop();
    counters_expect("phase 1, loop stopped", 0, 5);
    probe_entries("phase 1", 1, 5, 5);
    $display("install wait: phase 1, 5 entries dropped and none found at cycle %0d", cycle);

    // Phase 2: 16 to 200 while entries stream through
    stream_sweep("phase 2", 2, 8'd16, 8'd200, 160, 160);

    // Phase 3: 12 to 0 while entries stream through, the last held past saturation
    stream_sweep("phase 3", 30, 8'd12, 8'd0, 150, 300);

    // Report the verdict
    $display("install wait: %0d lookups in the loops, %0d errors", loop_lookups, errors);
    if (errors == 0) begin
      $display("install wait: PASS");
      $finish;
    end
    $display("install wait: FAIL");
    $fatal(1, "install wait: %0d errors", errors);
  end

endmodule
