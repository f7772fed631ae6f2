diff -ruN a/tb/btbp_tb.sv b/tb/btbp_tb.sv
--- a/tb/btbp_tb.sv
+++ b/tb/btbp_tb.sv
@@ -121,6 +121,11 @@
   logic [41:0] l2_waiting_addr;
   int core_reset_count;
   bit trace;
+  logic [36:0] gap_regions [$];
+  int gap_next;
+  bit gap_supply;
+  longint l2_watch_from;
+  longint l2_watch_load;
 
   // reset bookkeeping (clk edges)
   longint reset_assert;
@@ -170,6 +175,27 @@
   logic [31:0] shadow_control;
   logic [31:0] shadow_wait;
   logic [31:0] shadow_replay_min;
+  longint gap_write_first;
+  longint gap_write_last;
+
+  // L2 request spacing
+  bit l2_valid_previous;
+  bit l2_ready_previous;
+  bit l2_exact;
+  bit l2_pair_clean;
+  longint l2_last_transfer;
+  longint l2_last_load;
+  longint l2_transfer_total;
+  longint l2_loads_checked;
+  longint l2_loads_gapped;
+  longint l2_loads_exact;
+  longint l2_write_waits;
+  longint l2_reset_ready;
+  longint l2_least_gapped;
+  int l2_burst_pairs;
+  longint l2_burst_least;
+  int l2_burst_at_gap;
+  longint fetched_last_edge;
 
   // Report one failure. Verilator stops at its first $error, so there the
   // failures are listed and one $error follows the verdict.
@@ -185,6 +211,8 @@
   task automatic finish_run();
     $display("%s: region entries held back %0d times for a busy table, %0d for a fresh victim, %0d for queued replays",
              test_name, held_busy_table, held_fresh_victim, held_replays);
+    $display("%s: L2 spacing checked at %0d loads, %0d under a gap, %0d judged exactly, %0d waits during an L2_GAP write",
+             test_name, l2_loads_checked, l2_loads_gapped, l2_loads_exact, l2_write_waits);
     if (lookups_pending.size() > 0 && lookups_pending[0].must && lookups_pending[0].sample + 4 < cycle) begin
       fail("lookup left without a response");
     end
@@ -528,6 +556,68 @@
     base_replay_drops = 0;
   endtask
 
+  // A line is loaded into the request flops at an edge when l2_req_valid
+  // rises after it, or stays high after a transfer at it.
+  task automatic check_l2_load(longint load_edge);
+    bit loaded;
+    bit due;
+    string what;
+    loaded = l2_req_valid === 1'b1 && (!l2_valid_previous || l2_ready_previous);
+    if (loaded) begin
+      l2_loads_checked++;
+      l2_last_load = load_edge;
+      if (l2_watch_load < 0 && load_edge >= l2_watch_from) begin
+        l2_watch_load = load_edge;
+      end
+      if (model.l2_gap.most(load_edge) > 0) begin
+        l2_loads_gapped++;
+      end
+      if (!model.l2_gap.load_allowed(load_edge)) begin
+        fail($sformatf("L2 request loaded at edge %0d, %0d after the transfer at %0d, with L2_GAP at least %0d",
+                       load_edge, load_edge - model.l2_gap.last_transfer, model.l2_gap.last_transfer,
+                       model.l2_gap.least(load_edge)));
+      end
+    end
+
+    // exact load edge with lines waiting
+    if (l2_exact && model.footprint.expected_l2.size() > 0 && model.l2_gap.known(load_edge)) begin
+      due = model.l2_gap.load_due(load_edge, l2_valid_previous, l2_ready_previous);
+      l2_loads_exact++;
+      if (due != loaded) begin
+        what = "not loaded";
+        if (loaded) begin
+          what = "loaded early";
+        end
+        fail($sformatf("L2 request %s at edge %0d with lines waiting, L2_GAP %0d, last transfer at %0d", what,
+                       load_edge, model.l2_gap.least(load_edge), model.l2_gap.last_transfer));
+      end
+    end
+  endtask
+
+  // Record a transfer and the spacing from the one before.
+  function automatic void l2_transfer_spacing(longint edge_number);
+    longint spacing;
+    longint gap;
+    spacing = edge_number - model.l2_gap.last_transfer;
+    gap = model.l2_gap.least(edge_number);
+    if (model.l2_gap.last_transfer >= 0 && l2_pair_clean) begin
+      if (gap > 0 && (l2_least_gapped < 0 || spacing < l2_least_gapped)) begin
+        l2_least_gapped = spacing;
+      end
+      l2_burst_pairs++;
+      if (l2_burst_least < 0 || spacing < l2_burst_least) begin
+        l2_burst_least = spacing;
+      end
+      if (spacing == gap + 1) begin
+        l2_burst_at_gap++;
+      end
+    end
+    model.l2_gap.transfer(edge_number);
+    l2_pair_clean = 1;
+    l2_last_transfer = edge_number;
+    l2_transfer_total++;
+  endfunction
+
   // Drive inputs for the next edge and check what it will sample.
   always @(negedge clk) begin
     longint edge_number;
@@ -676,6 +766,10 @@
       end
     end
 
+    if (fetched_valid) begin
+      fetched_last_edge = edge_number;
+    end
+
     // lookup sampled
     if (lkp_valid) begin
       record.sample = edge_number;
@@ -738,6 +832,25 @@
       model.footprint.fetched(fetched_addr, edge_number);
     end
 
+    // L2 request spacing at the edge before
+    if (core_in_reset && reset_assert >= 0 && edge_number >= reset_assert + 3) begin
+      if (l2_req_ready && (reset_release < 0 || edge_number <= reset_release + 2)) begin
+        l2_reset_ready++;
+      end
+      if (l2_req_ready && l2_req_valid !== 1'b0) begin
+        fail($sformatf("L2 request offered at edge %0d in a core reset or the clear after it", edge_number));
+      end
+    end
+    else if (edge_number >= 6) begin
+      check_l2_load(edge_number - 1);
+    end
+    if (!model.l2_gap.known(edge_number)) begin
+      l2_pair_clean = 0;
+    end
+    if (l2_req_valid === 1'b1 && !l2_req_ready && model.l2_gap.writing && edge_number >= gap_write_first) begin
+      l2_write_waits++;
+    end
+
     // L2 request held until it transfers
     if (l2_waiting && !(core_in_reset && edge_number >= reset_assert + 3)) begin
       if (l2_req_valid !== 1'b1 || l2_req_addr !== l2_waiting_addr) begin
@@ -750,6 +863,7 @@
     // L2 transfer, judged once the power-up reset has cleared the port
     if (l2_req_valid === 1'b1 && l2_req_ready && edge_number >= 4) begin
       l2_transfers++;
+      l2_transfer_spacing(edge_number);
       if (l2_req_addr[41:5] == watch_region) begin
         if (watch_count == 0) begin
           watch_first = edge_number;
@@ -762,6 +876,8 @@
                        model.footprint.expected_l2.size()));
       end
     end
+    l2_valid_previous = (l2_req_valid === 1'b1);
+    l2_ready_previous = l2_req_ready;
   end
 
   // Outputs come from flops, so nothing may move between a rising edge and
@@ -831,6 +947,7 @@
     int waited;
     int resets;
     bit timed;
+    bit gap;
     done = 0;
     value = '0;
     @(negedge cfg_clk);
@@ -843,6 +960,16 @@
     reg_addr = address;
     reg_wdata = data;
     reg_req = 1'b1;
+
+    // A write of L2_GAP is in force from the third clk edge after this one
+    // at the earliest, past two synchronizer flops and the access, and from
+    // the edge after the acknowledge at the latest.
+    gap = write && address[11:2] == 10'h005;
+    if (gap) begin
+      gap_write_first = cycle + 4;
+      gap_write_last = -1;
+      model.l2_gap.write_begin(longint'(data[3:0]), gap_write_first);
+    end
     waited = 0;
     while (reg_ack !== 1'b1 && !cfg_abort) begin
       @(negedge cfg_clk);
@@ -850,13 +977,23 @@
       if (waited > 1000) begin
         fail($sformatf("register transfer at %h got no acknowledge", address));
         reg_req = 1'b0;
+        if (gap) begin
+          model.l2_gap.write_end(cycle, 0);
+        end
         return;
       end
     end
     if (cfg_abort) begin
       reg_req = 1'b0;
+      if (gap) begin
+        model.l2_gap.write_end(cycle + 20, 0);
+      end
       return;
     end
+    if (gap) begin
+      gap_write_last = cycle;
+      model.l2_gap.write_end(gap_write_last, 1);
+    end
     if (timed && resets == core_reset_count && !core_in_reset && waited > 8) begin
       fail($sformatf("reg_ack for %h rose %0d cfg_clk cycles after the request", address, waited));
     end
@@ -1670,6 +1807,14 @@
     end
     reg_expect(12'h040 + 12'(4 * EVENT_L2_REQUESTS), 32'(l2_transfers), "L2 requests of the burst");
     footprint_loose = 0;
+
+    // A core reset clears every counter, the region drops of the burst
+    // included, which no other run leaves above 0 at a reset.
+    pulse_core_reset(4);
+    wait_clear();
+    for (int i = 0; i < EVENTS; i++) begin
+      reg_expect(12'h040 + 12'(4 * i), 32'h0, $sformatf("COUNTER %0d after a core reset", i));
+    end
   endtask
 
   // Fetch one visit: the entering line, then the given lines in order.
@@ -1860,6 +2005,279 @@
     progress("footprint victim after the gap");
   endtask
 
+  // Store footprints of 32 lines, each region in a set of its own.
+  task automatic store_gap_footprints(int count);
+    logic [36:0] region;
+    gap_regions.delete();
+    gap_next = 0;
+    for (int k = 0; k < count; k++) begin
+      region = {29'h0C5A_0000 + 29'(k * 7), 8'hD0 + 8'(k)};
+      visit_lines(region, 31, 32'h7FFF_FFFF);
+      gap_regions.push_back(region);
+    end
+    flush_trackers();
+    quiesce(40);
+  endtask
+
+  // Enter a stored region again whenever fewer than 20 replayed lines are
+  // left. The L2 queue then never runs dry, and at most two footprints wait
+  // for replay, so the replay queue drops none.
+  task automatic supply_lines();
+    while (gap_supply) begin
+      if (fetched_script.size() == 0 && model.footprint.expected_l2.size() < 20) begin
+        if (gap_next >= gap_regions.size()) begin
+          fail("the spacing tests ran out of stored footprints");
+          gap_supply = 0;
+        end
+        else begin
+          fetched_script.push_back({gap_regions[gap_next], 5'd31});
+          gap_next++;
+        end
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic wait_l2_transfer(output longint edge_number);
+    longint count;
+    int waited;
+    count = l2_transfer_total;
+    waited = 0;
+    while (l2_transfer_total == count && waited < 400) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (l2_transfer_total == count) begin
+      fail("no L2 transfer within 400 cycles");
+    end
+    edge_number = l2_last_transfer;
+  endtask
+
+  // Follow the first load at or after an edge.
+  task automatic watch_load(longint edge_number);
+    l2_watch_from = edge_number;
+    l2_watch_load = -1;
+  endtask
+
+  task automatic wait_watched_load(int limit);
+    int waited;
+    waited = 0;
+    while (l2_watch_load < 0 && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (l2_watch_load < 0) begin
+      fail($sformatf("no L2 request loaded within %0d cycles of edge %0d", limit, l2_watch_from));
+    end
+  endtask
+
+  // Fill the L2 queue with l2_req_ready low, then take 24 transfers with it
+  // held high or toggling. Held high, every spacing is gap + 1. Toggling, no
+  // spacing is below it and the least equals it.
+  task automatic gap_spacing(longint gap, bit toggle);
+    longint edge_number;
+    string mode;
+    mode = "held high";
+    if (toggle) begin
+      mode = "toggling";
+    end
+    l2_ready_rate = 0;
+    reg_write(12'h014, 32'(gap));
+    while (model.footprint.expected_l2.size() < 20) begin
+      @(posedge clk);
+    end
+    wait_cycles(40);
+    l2_exact = 1;
+    l2_pair_clean = 0;
+    l2_burst_pairs = 0;
+    l2_burst_least = -1;
+    l2_burst_at_gap = 0;
+    l2_ready_rate = toggle ? 50 : 100;
+    for (int k = 0; k < 24; k++) begin
+      wait_l2_transfer(edge_number);
+    end
+    l2_ready_rate = 0;
+    $display("footprint: L2_GAP %0d with l2_req_ready %s: %0d spacings, least %0d, %0d of them %0d", gap, mode,
+             l2_burst_pairs, l2_burst_least, l2_burst_at_gap, gap + 1);
+    if (l2_burst_least != gap + 1) begin
+      fail($sformatf("least spacing %0d with L2_GAP %0d and lines waiting", l2_burst_least, gap));
+    end
+    if (l2_burst_pairs < 20 || (!toggle && l2_burst_at_gap != l2_burst_pairs)) begin
+      fail($sformatf("%0d of %0d spacings were %0d with l2_req_ready held high", l2_burst_at_gap, l2_burst_pairs,
+                     gap + 1));
+    end
+  endtask
+
+  // Write L2_GAP some edges after a transfer while lines wait and
+  // l2_req_ready is high. The next load follows the old value up to the
+  // edge at which the write is in force and the new value from it, for some
+  // edge of the write's window. The pair after the write keeps the new value.
+  task automatic gap_write_trial(longint old_gap, longint new_gap, int delay, inout int outcomes [6],
+                                 inout longint latency [2]);
+    longint transfer_edge;
+    longint load_edge;
+    longint next_edge;
+    longint last_edge;
+    bit possible;
+    l2_ready_rate = 0;
+    reg_write(12'h014, 32'(old_gap));
+    l2_ready_rate = 100;
+    wait_l2_transfer(transfer_edge);
+    watch_load(transfer_edge);
+    wait_cycles(delay);
+    reg_write(12'h014, 32'(new_gap));
+    wait_watched_load(40);
+    load_edge = l2_watch_load;
+    possible = 0;
+    for (longint write_edge = gap_write_first; write_edge <= gap_write_last + 1; write_edge++) begin
+      if (btbp_l2_gap_model::offer_edge(transfer_edge, write_edge, old_gap, new_gap) == load_edge) begin
+        possible = 1;
+      end
+    end
+    if (!possible) begin
+      fail($sformatf("L2_GAP %0d to %0d written from edge %0d to %0d after a transfer at %0d: load at %0d", old_gap,
+                     new_gap, gap_write_first, gap_write_last + 1, transfer_edge, load_edge));
+    end
+    if (new_gap > old_gap) begin
+      outcomes[(load_edge == transfer_edge + new_gap) ? 0 : 1]++;
+    end
+    else if (new_gap == 0) begin
+      outcomes[5]++;
+    end
+    else if (load_edge == transfer_edge + new_gap) begin
+      outcomes[2]++;
+    end
+    else begin
+      outcomes[(load_edge < transfer_edge + old_gap) ? 3 : 4]++;
+    end
+
+    // edge at which a smaller value took effect
+    if (new_gap < old_gap && load_edge > transfer_edge + new_gap && load_edge < transfer_edge + old_gap) begin
+      if (latency[0] < 0 || load_edge - gap_write_first < latency[0]) begin
+        latency[0] = load_edge - gap_write_first;
+      end
+      if (load_edge - gap_write_first > latency[1]) begin
+        latency[1] = load_edge - gap_write_first;
+      end
+    end
+
+    // next pair under the new value
+    wait_l2_transfer(last_edge);
+    while (last_edge < gap_write_last) begin
+      wait_l2_transfer(last_edge);
+    end
+    wait_l2_transfer(next_edge);
+    l2_ready_rate = 0;
+    if (next_edge - last_edge != new_gap + 1) begin
+      fail($sformatf("transfers at %0d and %0d after L2_GAP was written to %0d", last_edge, next_edge, new_gap));
+    end
+  endtask
+
+  // With l2_req_ready low, an offered request keeps l2_req_valid and its
+  // address across writes to L2_GAP. The pair after it keeps the last value.
+  task automatic gap_offered_writes(longint old_gap, longint new_gap, inout int kept);
+    longint transfer_edge;
+    longint next_edge;
+    longint count;
+    logic [41:0] address;
+    int waited;
+    l2_ready_rate = 0;
+    reg_write(12'h014, 32'(old_gap));
+    l2_ready_rate = 100;
+    wait_l2_transfer(transfer_edge);
+    l2_ready_rate = 0;
+    @(negedge clk);
+    waited = 0;
+    while (l2_req_valid !== 1'b1 && waited < 40) begin
+      @(negedge clk);
+      waited++;
+    end
+    address = l2_req_addr;
+    count = l2_transfer_total;
+    reg_write(12'h014, 32'hF);
+    reg_write(12'h014, 32'h0);
+    reg_write(12'h014, 32'(new_gap));
+    wait_cycles(4);
+    if (l2_req_valid !== 1'b1 || l2_req_addr !== address || l2_transfer_total != count) begin
+      fail($sformatf("request %h offered with l2_req_ready low did not wait across L2_GAP writes", address));
+    end
+    else begin
+      kept++;
+    end
+    l2_ready_rate = 100;
+    wait_l2_transfer(transfer_edge);
+    wait_l2_transfer(next_edge);
+    l2_ready_rate = 0;
+    if (next_edge - transfer_edge != new_gap + 1) begin
+      fail($sformatf("transfers at %0d and %0d after an offered request, L2_GAP %0d", transfer_edge, next_edge,
+                     new_gap));
+    end
+  endtask
+
+  // L2_GAP with lines waiting: spacing, writes in the middle of a gap and
+  // requests offered across writes
+  task automatic gap_tests();
+    longint gaps [4];
+    longint trials [10][2];
+    int delays [3];
+    int outcomes [6];
+    longint latency [2];
+    int kept;
+    gaps = '{0, 1, 5, 15};
+    trials = '{'{4, 15}, '{9, 14}, '{12, 15}, '{1, 8}, '{15, 11}, '{15, 3}, '{13, 6}, '{9, 2}, '{15, 0}, '{6, 0}};
+    delays = '{0, 3, 7};
+    store_gap_footprints(32);
+    gap_supply = 1;
+    fork
+      supply_lines();
+    join_none
+
+    // spacing with l2_req_ready held high and toggling
+    foreach (gaps[i]) begin
+      gap_spacing(gaps[i], 0);
+      gap_spacing(gaps[i], 1);
+    end
+
+    // writes in the middle of a gap
+    outcomes = '{0, 0, 0, 0, 0, 0};
+    latency = '{-1, -1};
+    foreach (trials[i]) begin
+      foreach (delays[j]) begin
+        gap_write_trial(trials[i][0], trials[i][1], delays[j], outcomes, latency);
+      end
+    end
+    $display("footprint: a smaller L2_GAP was in force %0d to %0d edges after the earliest edge allowed", latency[0],
+             latency[1]);
+    $display("footprint: writes in a gap: larger held the request back %0d times, came after it was offered %0d times",
+             outcomes[0], outcomes[1]);
+    $display("footprint: smaller let it wait for the new gap %0d times, offered it at once %0d times, came late %0d times; 0 offered it at once %0d times",
+             outcomes[2], outcomes[3], outcomes[4], outcomes[5]);
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0 || outcomes[5] == 0) begin
+      fail("an outcome of a write in the middle of a gap never occurred");
+    end
+
+    // offered requests across writes
+    kept = 0;
+    gap_offered_writes(0, 12, kept);
+    gap_offered_writes(9, 3, kept);
+    gap_offered_writes(15, 0, kept);
+    gap_offered_writes(2, 15, kept);
+    $display("footprint: %0d requests kept across L2_GAP writes with l2_req_ready low, %0d edges waited during a write",
+             kept, l2_write_waits);
+    if (kept == 0 || l2_write_waits == 0) begin
+      fail("no request waited across an L2_GAP write");
+    end
+
+    l2_exact = 0;
+    gap_supply = 0;
+    reg_write(12'h014, 32'h0);
+    l2_ready_rate = 100;
+    quiesce(100);
+    $display("footprint: %0d of %0d stored footprints replayed, %0d loads judged exactly", gap_next,
+             gap_regions.size(), l2_loads_exact);
+    progress("footprint L2_GAP");
+  endtask
+
   // footprint: victim choice, filter neighbours, L2 queue depth
   task automatic run_footprint();
     power_on();
@@ -1875,6 +2293,7 @@
     filter_neighbours();
     l2_queue_depth();
     victim_after_gap();
+    gap_tests();
     check_counters("footprint");
   endtask
 
@@ -1936,6 +2355,98 @@
     check_counters("core_reset after test mode");
   endtask
 
+  // Store a footprint of 16 lines in a fresh region and enter it again.
+  // The latency runs from the entering line to the first load after it.
+  task automatic first_request(int index, output longint latency);
+    logic [36:0] region;
+    region = {29'h0D1E_0000 + 29'(index * 3), 8'h60 + 8'(index)};
+    visit_lines(region, 0, 32'h0000_FFFF);
+    flush_trackers();
+    fetched_script.push_back({region, 5'd0});
+    wait_fetched();
+    watch_load(fetched_last_edge);
+    wait_watched_load(200);
+    latency = l2_watch_load - fetched_last_edge;
+  endtask
+
+  // A core reset in the middle of a gap of 15, with lines waiting and
+  // l2_req_ready high. Nothing is taken in reset, and L2_GAP reads 0 after it
+  // and is set to 15 again during the clear. The first request after the
+  // reset must come as early as after a reset with L2_GAP at 0, because no
+  // line reaches the L2 queue before a footprint is replayed.
+  task automatic gap_reset_trials();
+    int delays [6];
+    longint reference;
+    longint latency;
+    longint transfer_edge;
+    longint next_edge;
+    longint ready_edges;
+    int waiting;
+    int held;
+    int clean;
+    delays = '{1, 3, 5, 7, 9, 11};
+    quiesce(60);
+    l2_ready_rate = 100;
+
+    // first request after a reset with L2_GAP at 0
+    pulse_core_reset(6);
+    wait_clear();
+    first_request(0, reference);
+    $display("core_reset: first request after a reset loaded %0d edges after its entering line", reference);
+    held = 0;
+    clean = 0;
+    ready_edges = l2_reset_ready;
+    foreach (delays[trial]) begin
+      reg_write(12'h014, 32'hF);
+      wait_l2_transfer(transfer_edge);
+      wait_l2_transfer(transfer_edge);
+      wait_cycles(delays[trial]);
+      waiting = model.footprint.expected_l2.size();
+      pulse_core_reset(4 + trial);
+      if (waiting > 0 && l2_last_transfer == transfer_edge && reset_assert + 2 < transfer_edge + 16) begin
+        held++;
+      end
+      else begin
+        fail($sformatf("core reset at edge %0d was not within the gap after the transfer at %0d", reset_assert,
+                       transfer_edge));
+      end
+
+      // L2_GAP during the clear
+      fork
+        begin
+          reg_expect(12'h014, 32'h0, "L2_GAP after core reset");
+          reg_write(12'h014, 32'hF);
+          reg_expect(12'h014, 32'hF, "L2_GAP written during the clear");
+        end
+        wait_clear();
+      join
+
+      // first request, then a pair 16 edges apart
+      first_request(trial + 1, latency);
+      if (latency != reference) begin
+        fail($sformatf("first request after a reset within a gap loaded %0d edges after its line, %0d without a gap",
+                       latency, reference));
+      end
+      else begin
+        clean++;
+      end
+      wait_l2_transfer(transfer_edge);
+      wait_l2_transfer(next_edge);
+      if (next_edge - transfer_edge != 16) begin
+        fail($sformatf("transfers at %0d and %0d after a reset, L2_GAP 15", transfer_edge, next_edge));
+      end
+    end
+    ready_edges = l2_reset_ready - ready_edges;
+    $display("core_reset: %0d resets within a gap of 15, %0d edges in reset with l2_req_ready high, %0d first requests without a gap",
+             held, ready_edges, clean);
+    if (held == 0 || ready_edges == 0 || clean == 0) begin
+      fail("a case of the reset within a gap never occurred");
+    end
+    reg_write(12'h014, 32'h0);
+    quiesce(100);
+    check_counters("core_reset after gaps");
+  endtask
+
   // core_reset: rst_n alone in traffic, register transfers across it
   task automatic run_core_reset();
     logic [31:0] value;
@@ -2066,6 +2577,7 @@
     sweep(400);
     check_counters("core_reset");
     test_mode_reset();
+    gap_reset_trials();
   endtask
 
   // Assert cfg_rst_n at this falling edge and end the open transfer.
@@ -2153,6 +2665,45 @@
     check_counters("cfg_reset");
   endtask
 
+  // L2_GAP field, its byte addresses and the words one address bit away
+  task automatic gap_register();
+    logic [11:0] neighbours [7];
+    neighbours = '{12'h01C, 12'h034, 12'h094, 12'h114, 12'h214, 12'h414, 12'h814};
+    reg_write(12'h014, 32'hFFFF_FFFF);
+    reg_expect(12'h014, 32'hF, "L2_GAP all ones");
+    reg_write(12'h014, 32'h1234_5675);
+    reg_expect(12'h014, 32'h5, "L2_GAP with upper bits set");
+    reg_write(12'h014, 32'hFFFF_FFF0);
+    reg_expect(12'h014, 32'h0, "L2_GAP upper bits alone");
+    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+      reg_write(12'h014, 32'h1 << bit_index);
+      reg_expect(12'h014, 32'h1 << bit_index, $sformatf("L2_GAP bit %0d", bit_index));
+    end
+    reg_write(12'h017, 32'hFFFF_FF6A);
+    reg_expect(12'h014, 32'hA, "L2_GAP written through byte address 0x017");
+    reg_expect(12'h015, 32'hA, "L2_GAP through byte address 0x015");
+
+    // other registers keep their values
+    reg_expect(12'h004, 32'h7, "CONTROL after L2_GAP writes");
+    reg_expect(12'h008, 32'h34, "INSTALL_WAIT after L2_GAP writes");
+    reg_expect(12'h00C, 32'h5, "REPLAY_MIN after L2_GAP writes");
+    reg_expect(12'h010, 32'h2, "STATUS after L2_GAP writes");
+
+    // neighbours read 0 and their writes leave L2_GAP alone
+    reg_write(12'h014, 32'hF);
+    foreach (neighbours[i]) begin
+      reg_expect(neighbours[i], 32'h0, "unlisted beside L2_GAP");
+      reg_write(neighbours[i], 32'h0);
+    end
+    reg_write(12'h004, 32'h7);
+    reg_write(12'h010, 32'h0);
+    reg_expect(12'h014, 32'hF, "L2_GAP after writes to other words");
+    reg_write(12'h014, 32'h0);
+    reg_expect(12'h014, 32'h0, "L2_GAP cleared");
+    $display("registers: L2_GAP read back at reset, with ignored bits, per bit and beside %0d unlisted words",
+             $size(neighbours));
+  endtask
+
   // registers: reset values, fields, counters, clear on write, misaligned flag
   task automatic run_registers();
     logic [31:0] value;
@@ -2167,10 +2718,11 @@
     reg_expect(12'h008, 32'd8, "INSTALL_WAIT");
     reg_expect(12'h00C, 32'd1, "REPLAY_MIN");
     reg_expect(12'h010, 32'h2, "STATUS");
+    reg_expect(12'h014, 32'h0, "L2_GAP");
     for (int i = 0; i < EVENTS; i++) begin
       reg_expect(12'h040 + 12'(4 * i), 32'h0, $sformatf("COUNTER %0d", i));
     end
-    reg_expect(12'h014, 32'h0, "unlisted");
+    reg_expect(12'h018, 32'h0, "unlisted");
     reg_expect(12'h03C, 32'h0, "unlisted");
     reg_expect(12'h070, 32'h0, "unlisted");
     reg_expect(12'h100, 32'h0, "unlisted");
@@ -2191,23 +2743,34 @@
     reg_expect(12'h006, 32'h7, "CONTROL through byte address 0x006");
     reg_write(12'h000, 32'h0);
     reg_expect(12'h000, 32'h42544250, "ID after a write");
-    reg_write(12'h014, 32'hFFFF_FFFF);
+    reg_write(12'h018, 32'hFFFF_FFFF);
     reg_write(12'h200, 32'hFFFF_FFFF);
-    reg_expect(12'h014, 32'h0, "unlisted after a write");
+    reg_expect(12'h018, 32'h0, "unlisted after a write");
     reg_expect(12'h200, 32'h0, "unlisted after a write");
+    reg_expect(12'h014, 32'h0, "L2_GAP after unlisted writes");
     reg_write(12'h010, 32'hFFFF_FFFE);
     reg_expect(12'h010, 32'h2, "STATUS after writing read-only bits");
     reg_expect(12'h004, 32'h7, "CONTROL after unlisted writes");
+    gap_register();
     set_install_wait(0);
     set_replay_min(1);
     clear_counters();
 
-    // traffic with misaligned fills
+    // traffic with misaligned fills, L2_GAP rewritten on the way
     fill_misaligned = 1;
     full_traffic();
-    wait_cycles(1500);
+    for (int step = 0; step < 10; step++) begin
+      reg_write(12'h014, next_random(test_state));
+      wait_cycles(150);
+    end
+    reg_write(12'h014, 32'h0);
     quiesce(60);
     fill_misaligned = 0;
+    $display("registers: %0d of %0d L2 requests loaded under a gap, least spacing %0d", l2_loads_gapped,
+             l2_loads_checked, l2_least_gapped);
+    if (l2_loads_gapped == 0) begin
+      fail("no L2 request was loaded under a gap in traffic");
+    end
     check_counters("registers");
     if (model.misaligned == 0) begin
       fail("no misaligned fill was sent");
@@ -2606,6 +3169,29 @@
     watch_last = 0;
     ack_rises = 0;
     l2_waiting = 0;
+    l2_valid_previous = 0;
+    l2_ready_previous = 0;
+    l2_exact = 0;
+    l2_pair_clean = 0;
+    l2_last_transfer = -1;
+    l2_last_load = -1;
+    l2_transfer_total = 0;
+    l2_loads_checked = 0;
+    l2_loads_gapped = 0;
+    l2_loads_exact = 0;
+    l2_write_waits = 0;
+    l2_reset_ready = 0;
+    l2_least_gapped = -1;
+    l2_burst_pairs = 0;
+    l2_burst_least = -1;
+    l2_burst_at_gap = 0;
+    gap_write_first = 0;
+    gap_write_last = -1;
+    fetched_last_edge = -1;
+    gap_next = 0;
+    gap_supply = 0;
+    l2_watch_from = 0;
+    l2_watch_load = -1;
     l2_waiting_addr = '0;
     core_reset_count = 0;
     cfg_reset_assert = -1;
