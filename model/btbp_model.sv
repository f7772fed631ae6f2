// Comrie-BTBP reference model

package btbp_model_pkg;

  import btbp_pkg::*;

  // lookup response as seen at the port
  typedef struct packed {
    logic hit;
    logic [2:0] way;
    logic [1:0] more;
    branch_t br0;
    branch_t br1;
  } lookup_result_t;

  // one set of one bank after an install
  typedef struct {
    int unsigned index;
    buffer_word_t way0;
    buffer_word_t way1;
  } set_snapshot_t;

  // footprint tracker
  typedef struct {
    bit valid;
    logic [36:0] region;
    logic [31:0] footprint;
    int unsigned stamp;
    logic [1:0] way;
    bit table_ok;
    longint allocated;
  } tracker_t;

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  function automatic int unsigned count_ones(logic [31:0] value);
    int unsigned total;
    total = 0;
    for (int i = 0; i < 32; i++) begin
      total += value[i];
    end
    return total;
  endfunction

  class btbp_slot_decoder;

    static function logic [2:0] kind(logic [31:0] insn);
      logic [3:0] opc;
      logic [5:0] op3;
      logic [4:0] rn;
      logic [4:0] op4;
      logic plain;
      logic authenticated;

      // immediate forms
      if (insn[31:26] == 6'b000101) begin
        return KIND_JUMP;
      end
      if (insn[31:26] == 6'b100101) begin
        return KIND_CALL;
      end
      if (insn[31:24] == 8'h54) begin
        return KIND_COND;
      end
      if (insn[30:25] == 6'b011010 || insn[30:25] == 6'b011011) begin
        return KIND_COND;
      end

      // register forms
      if (insn[31:25] != 7'b1101011 || insn[20:16] != 5'b11111) begin
        return KIND_NONE;
      end
      opc = insn[24:21];
      op3 = insn[15:10];
      rn = insn[9:5];
      op4 = insn[4:0];
      plain = (op3 == 6'd0) && (op4 == 5'd0);
      authenticated = (op3[5:1] == 5'b00001) && (op4 == 5'b11111);
      case (opc)
        4'b0000: return (plain || authenticated) ? KIND_INDIRECT : KIND_NONE;
        4'b0001: return (plain || authenticated) ? KIND_INDIRECT_CALL : KIND_NONE;
        4'b0010: return (plain || (authenticated && rn == 5'b11111)) ? KIND_RETURN : KIND_NONE;
        4'b1000: return (op3[5:1] == 5'b00001) ? KIND_INDIRECT : KIND_NONE;
        4'b1001: return (op3[5:1] == 5'b00001) ? KIND_INDIRECT_CALL : KIND_NONE;
        default: return KIND_NONE;
      endcase
    endfunction

    static function logic [47:0] target(logic [31:0] insn, logic [47:0] pc);
      logic [47:0] offset;
      case (kind(insn))
        KIND_JUMP, KIND_CALL: offset = {{20{insn[25]}}, insn[25:0], 2'b00};
        KIND_COND: begin
          if (insn[30:25] == 6'b011011) begin
            offset = {{32{insn[18]}}, insn[18:5], 2'b00};
          end
          else begin
            offset = {{27{insn[23]}}, insn[23:5], 2'b00};
          end
        end
        default: return 48'd0;
      endcase
      return pc + offset;
    endfunction

  endclass

  class btbp_compactor;

    // Append the entries of one line, fetch block 0 first.
    static function void compact(logic [41:0] line, logic [511:0] data, logic [2:0] way,
                                 ref install_t entries[$]);
      for (int half = 0; half < 2; half++) begin
        install_t entry;
        int found;
        entry = '0;
        found = 0;
        entry.block = {line, half[0]};
        entry.way = way;
        for (int slot = 0; slot < 8; slot++) begin
          logic [31:0] insn;
          logic [47:0] pc;
          branch_t record;
          insn = data[32 * (8 * half + slot) +: 32];
          pc = {line, 6'd0} + 48'(4 * (8 * half + slot));
          record.kind = btbp_slot_decoder::kind(insn);
          record.offset = slot[2:0];
          record.target = btbp_slot_decoder::target(insn, pc);
          if (record.kind != KIND_NONE) begin
            if (found == 0) begin
              entry.br0 = record;
            end
            else if (found == 1) begin
              entry.br1 = record;
            end
            found++;
          end
        end
        if (found > 0) begin
          entry.more = (found >= 5) ? 2'd3 : ((found > 2) ? 2'(found - 2) : 2'd0);
          entries.push_back(entry);
        end
      end
    endfunction

  endclass

  class btbp_buffer_model;

    // Installs are applied per bank in arrival order. A lookup may see any
    // number of them between what earlier responses proved written and what
    // could have reached the macro by its read edge.
    int unsigned install_latency;
    buffer_word_t current [8][256][2];
    buffer_word_t base [8][256][2];
    set_snapshot_t history [8][256][$];
    logic [15:0] lfsr [8];
    int unsigned applied [8];
    int unsigned low [8];
    longint accept_edge [8][$];
    bit blocked [8];
    int unsigned writes;

    // A bank under a drop test holds its entries here until the bench has
    // seen which of them were written.
    bit defer [8];
    install_t deferred [8][$];
    int unsigned drops;

    // A bank whose drops depend on timing: any version of an entry may answer.
    bit uncertain [8];
    int unsigned uncertain_entries;
    buffer_word_t versions [logic [24:0]][$];

    function new();
      install_latency = 6;
      reset();
    endfunction

    function void clear_arrays();
      for (int bank = 0; bank < 8; bank++) begin
        for (int set = 0; set < 256; set++) begin
          current[bank][set][0] = '0;
          current[bank][set][1] = '0;
          base[bank][set][0] = '0;
          base[bank][set][1] = '0;
          history[bank][set].delete();
        end
        low[bank] = applied[bank];
      end
    endfunction

    function void reset();
      for (int bank = 0; bank < 8; bank++) begin
        lfsr[bank] = 16'hACE1 ^ 16'(bank);
        applied[bank] = 0;
        accept_edge[bank].delete();
        blocked[bank] = 0;
        uncertain[bank] = 0;
        defer[bank] = 0;
        deferred[bank].delete();
      end
      writes = 0;
      drops = 0;
      uncertain_entries = 0;
      versions.delete();
      clear_arrays();
    endfunction

    // Declare every install so far written.
    function void settle();
      for (int bank = 0; bank < 8; bank++) begin
        for (int set = 0; set < 256; set++) begin
          base[bank][set][0] = current[bank][set][0];
          base[bank][set][1] = current[bank][set][1];
          history[bank][set].delete();
        end
        low[bank] = applied[bank];
      end
    endfunction

    function void install(install_t entry, longint edge_number);
      int bank;
      int set;
      int way;
      logic [13:0] tag;
      buffer_word_t word;
      set_snapshot_t snapshot;

      bank = int'(entry.block[2:0]);
      set = int'(entry.block[10:3]);
      tag = buffer_tag(entry.block);
      if (blocked[bank]) begin
        drops++;
        return;
      end
      word.valid = 1'b1;
      word.tag = tag;
      word.way = entry.way;
      word.more = entry.more;
      word.br0 = entry.br0;
      word.br1 = entry.br1;
      if (uncertain[bank]) begin
        versions[{entry.block[10:0], tag}].push_back(word);
        uncertain_entries++;
        return;
      end
      if (defer[bank]) begin
        deferred[bank].push_back(entry);
        return;
      end

      // choose the way
      if (current[bank][set][0].valid && current[bank][set][0].tag == tag) begin
        way = 0;
      end
      else if (current[bank][set][1].valid && current[bank][set][1].tag == tag) begin
        way = 1;
      end
      else if (!current[bank][set][0].valid) begin
        way = 0;
      end
      else if (!current[bank][set][1].valid) begin
        way = 1;
      end
      else begin
        way = int'(lfsr[bank][0]);
        lfsr[bank] = lfsr_step(lfsr[bank]);
      end

      // write and record
      current[bank][set][way] = word;
      snapshot.index = applied[bank];
      snapshot.way0 = current[bank][set][0];
      snapshot.way1 = current[bank][set][1];
      history[bank][set].push_back(snapshot);
      accept_edge[bank].push_back(edge_number);
      applied[bank]++;
      writes++;
    endfunction

    // Apply the held entries of a bank in order, the written ones as
    // installs and the others as drops.
    function void release_deferred(int bank, bit written [$], longint edge_number);
      defer[bank] = 0;
      foreach (deferred[bank][i]) begin
        if (i < written.size() && written[i]) begin
          install(deferred[bank][i], edge_number);
        end
        else begin
          drops++;
        end
      end
      deferred[bank].delete();
    endfunction

    static function lookup_result_t read_set(buffer_word_t way0, buffer_word_t way1, logic [42:0] block);
      lookup_result_t result;
      buffer_word_t word;
      logic [13:0] tag;
      result = '0;
      tag = buffer_tag(block);
      if (way0.valid && way0.tag == tag) begin
        word = way0;
      end
      else if (way1.valid && way1.tag == tag) begin
        word = way1;
      end
      else begin
        return result;
      end
      result.hit = 1'b1;
      result.way = word.way;
      result.more = word.more;
      result.br0 = word.br0;
      result.br1 = word.br1;
      return result;
    endfunction

    // Contents now, ignoring any race.
    function lookup_result_t read_current(logic [42:0] block);
      return read_set(current[block[2:0]][block[10:3]][0], current[block[2:0]][block[10:3]][1], block);
    endfunction

    // Installs of this bank that could have been written before a lookup
    // sampled at this edge read the macro.
    function int unsigned reachable(int bank, longint sample_edge);
      int unsigned count;
      count = applied[bank];
      while (count > 0 && accept_edge[bank][count - 1] + install_latency > sample_edge + 1) begin
        count--;
      end
      if (count < low[bank]) begin
        count = low[bank];
      end
      return count;
    endfunction

    // Miss, the contents before, or any entry ever sent with this set and tag.
    function bit check_uncertain(logic [42:0] block, lookup_result_t seen, output lookup_result_t expected);
      logic [24:0] key;
      expected = read_set(current[block[2:0]][block[10:3]][0], current[block[2:0]][block[10:3]][1], block);
      if (!seen.hit || seen == expected) begin
        return 1'b1;
      end
      key = {block[10:0], buffer_tag(block)};
      if (versions.exists(key)) begin
        foreach (versions[key][i]) begin
          if (read_set(versions[key][i], '0, block) == seen) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // Check one response against every state the lookup may have read.
    function bit check(logic [42:0] block, longint sample_edge, lookup_result_t seen,
                       output lookup_result_t expected);
      int bank;
      int set;
      int unsigned high;
      buffer_word_t way0;
      buffer_word_t way1;
      lookup_result_t candidate;

      bank = int'(block[2:0]);
      set = int'(block[10:3]);
      if (uncertain[bank]) begin
        return check_uncertain(block, seen, expected);
      end
      high = reachable(bank, sample_edge);

      // state at the lower bound
      way0 = base[bank][set][0];
      way1 = base[bank][set][1];
      foreach (history[bank][set][i]) begin
        if (history[bank][set][i].index < low[bank]) begin
          way0 = history[bank][set][i].way0;
          way1 = history[bank][set][i].way1;
        end
      end
      candidate = read_set(way0, way1, block);
      expected = candidate;
      if (candidate == seen) begin
        return 1'b1;
      end

      // later states up to the upper bound
      foreach (history[bank][set][i]) begin
        if (history[bank][set][i].index >= low[bank] && history[bank][set][i].index < high) begin
          candidate = read_set(history[bank][set][i].way0, history[bank][set][i].way1, block);
          expected = candidate;
          if (candidate == seen) begin
            low[bank] = history[bank][set][i].index + 1;
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

  endclass

  class btbp_footprint_model;

    tracker_t trackers [4];
    region_word_t table_word [256][4];
    logic [15:0] lfsr;
    int unsigned stamp_counter;
    logic [41:0] filter_history [$];
    logic [41:0] expected_l2 [$];
    int unsigned replay_count;
    bit replay_en;
    int unsigned replay_min;
    int unsigned region_entries;
    int unsigned table_hits;
    int unsigned l2_filtered;
    int unsigned l2_requests;
    int unsigned replays;
    int unsigned replay_drops;
    int unsigned pushed;

    // While L2 is held off, footprints wait here until the bench knows how
    // many the replay queue dropped.
    bit replay_hold;
    logic [36:0] held_region [$];
    logic [31:0] held_lines [$];
    longint last_entry [$];
    longint replay_edge [$];
    int unsigned replay_end [$];

    function new();
      reset();
    endfunction

    function void clear_table();
      for (int set = 0; set < 256; set++) begin
        for (int way = 0; way < 4; way++) begin
          table_word[set][way] = '0;
        end
      end
    endfunction

    function void reset();
      for (int t = 0; t < 4; t++) begin
        trackers[t] = '{valid: 0, region: '0, footprint: '0, stamp: 0, way: '0, table_ok: 0, allocated: 0};
      end
      clear_table();
      lfsr = 16'h1D2B;
      stamp_counter = 0;
      filter_history.delete();
      expected_l2.delete();
      replay_en = 1;
      replay_min = 1;
      region_entries = 0;
      table_hits = 0;
      l2_filtered = 0;
      l2_requests = 0;
      replays = 0;
      replay_drops = 0;
      pushed = 0;
      replay_hold = 0;
      held_region.delete();
      held_lines.delete();
      last_entry.delete();
      replay_edge.delete();
      replay_end.delete();
    endfunction

    function int find_tracker(logic [36:0] region);
      for (int t = 0; t < 4; t++) begin
        if (trackers[t].valid && trackers[t].region == region) begin
          return t;
        end
      end
      return -1;
    endfunction

    // Oldest tracker, invalid ones first.
    function int victim();
      int chosen;
      chosen = -1;
      for (int t = 0; t < 4; t++) begin
        if (!trackers[t].valid) begin
          return t;
        end
        if (chosen < 0 || trackers[t].stamp < trackers[chosen].stamp) begin
          chosen = t;
        end
      end
      return chosen;
    endfunction

    // Would this line start a region.
    function bit is_entry(logic [41:0] line);
      return find_tracker(line[41:5]) < 0;
    endfunction

    // Table hit that a region entry of this line would get.
    function bit would_hit(logic [41:0] line);
      region_word_t ways [4];
      logic [7:0] set;
      tracker_t old;
      set = line[12:5];
      for (int w = 0; w < 4; w++) begin
        ways[w] = table_word[set][w];
      end
      old = trackers[victim()];
      if (old.valid && old.table_ok && old.region[7:0] == set) begin
        ways[old.way] = '{valid: 1'b1, tag: old.region[36:8], footprint: old.footprint, spare: 2'b00};
      end
      for (int w = 0; w < 4; w++) begin
        if (ways[w].valid && ways[w].tag == line[41:13]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Region entries allocated after this edge may still have a read pending.
    function int unsigned entries_since(longint edge_number);
      int unsigned count;
      count = 0;
      foreach (last_entry[i]) begin
        if (last_entry[i] > edge_number) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit victim_allocated_since(longint edge_number);
      int chosen;
      chosen = victim();
      return trackers[chosen].valid && trackers[chosen].allocated > edge_number;
    endfunction

    // Footprints that may still hold a replay queue entry.
    function int unsigned replays_outstanding(longint edge_number, longint settle);
      int unsigned count;
      count = 0;
      foreach (replay_edge[i]) begin
        if (replay_end[i] > l2_requests || replay_edge[i] + settle > edge_number) begin
          count++;
        end
      end
      while (replay_edge.size() > 0 && replay_end[0] <= l2_requests && replay_edge[0] + settle <= edge_number) begin
        void'(replay_edge.pop_front());
        void'(replay_end.pop_front());
      end
      return count;
    endfunction

    function void replay(logic [36:0] region, logic [31:0] footprint, logic [4:0] entering, longint edge_number);
      logic [31:0] lines;
      lines = footprint;
      lines[entering] = 1'b0;
      if (!replay_en || count_ones(lines) < replay_min) begin
        return;
      end
      replays++;
      if (replay_hold) begin
        held_region.push_back(region);
        held_lines.push_back(lines);
        return;
      end
      scan(region, lines, edge_number);
    endfunction

    // The newest held footprints were dropped; the others are scanned in order.
    function void release_held(int unsigned dropped, longint edge_number);
      replay_hold = 0;
      replay_drops += dropped;
      while (held_region.size() > dropped) begin
        scan(held_region.pop_front(), held_lines.pop_front(), edge_number);
      end
      held_region.delete();
      held_lines.delete();
    endfunction

    function void scan(logic [36:0] region, logic [31:0] lines, longint edge_number);
      logic [41:0] address;
      bit filtered;
      for (int i = 0; i < 32; i++) begin
        if (lines[i]) begin
          address = {region, 5'(i)};
          filtered = 0;
          foreach (filter_history[j]) begin
            if (filter_history[j] == address) begin
              filtered = 1;
            end
          end
          if (filtered) begin
            l2_filtered++;
          end
          else begin
            filter_history.push_back(address);
            if (filter_history.size() > 16) begin
              void'(filter_history.pop_front());
            end
            expected_l2.push_back(address);
            pushed++;
          end
        end
      end
      replay_edge.push_back(edge_number);
      replay_end.push_back(pushed);
    endfunction

    // One fetched line that the trackers take.
    function void fetched(logic [41:0] line, longint edge_number);
      logic [36:0] region;
      logic [4:0] position;
      logic [7:0] set;
      logic [28:0] tag;
      int t;
      int hit_way;
      int way;
      tracker_t old;
      region_word_t word;

      region = line[41:5];
      position = line[4:0];
      stamp_counter++;
      t = find_tracker(region);
      if (t >= 0) begin
        trackers[t].footprint[position] = 1'b1;
        trackers[t].stamp = stamp_counter;
        return;
      end

      // region entry, write-back first
      region_entries++;
      last_entry.push_back(edge_number);
      if (last_entry.size() > 8) begin
        void'(last_entry.pop_front());
      end
      t = victim();
      old = trackers[t];
      if (old.valid && old.table_ok) begin
        word.valid = 1'b1;
        word.tag = old.region[36:8];
        word.footprint = old.footprint;
        word.spare = 2'b00;
        table_word[old.region[7:0]][old.way] = word;
      end

      // read of the new region
      set = region[7:0];
      tag = region[36:8];
      hit_way = -1;
      for (int w = 3; w >= 0; w--) begin
        if (table_word[set][w].valid && table_word[set][w].tag == tag) begin
          hit_way = w;
        end
      end
      if (hit_way >= 0) begin
        way = hit_way;
        table_hits++;
        replay(region, table_word[set][way].footprint, position, edge_number);
      end
      else begin
        way = -1;
        for (int w = 3; w >= 0; w--) begin
          if (!table_word[set][w].valid) begin
            way = w;
          end
        end
        if (way < 0) begin
          way = int'(lfsr[1:0]);
          lfsr = lfsr_step(lfsr);
        end
      end

      trackers[t].valid = 1;
      trackers[t].region = region;
      trackers[t].footprint = 32'd1 << position;
      trackers[t].stamp = stamp_counter;
      trackers[t].way = 2'(way);
      trackers[t].table_ok = 1;
      trackers[t].allocated = edge_number;
    endfunction

    // One L2 transfer at the port.
    function bit l2_transfer(logic [41:0] address, output logic [41:0] expected);
      l2_requests++;
      if (expected_l2.size() == 0) begin
        expected = '0;
        return 1'b0;
      end
      expected = expected_l2.pop_front();
      return expected == address;
    endfunction

  endclass

  class btbp_l2_gap_model;

    // The gap in force lies between low and high. A write moves it to its
    // value at an edge the bench knows only within a window, because the
    // register port crosses clock domains.
    longint low;
    longint high;
    bit writing;
    bit write_certain;
    longint write_value;
    longint write_first;
    longint write_last;
    longint last_transfer;

    function new();
      writing = 0;
      reset();
    endfunction

    // A write open across the reset may land on either side of it.
    function void reset();
      low = 0;
      high = 0;
      last_transfer = -1;
      if (writing) begin
        write_certain = 0;
      end
    endfunction

    function void write_begin(longint value, longint first_edge);
      step(first_edge);
      writing = 1;
      write_certain = 1;
      write_value = value;
      write_first = first_edge;
      write_last = -1;
    endfunction

    // The last edge at which the old value can still be in force. A write
    // ended by a configuration reset may not have been performed.
    function void write_end(longint last_edge, bit acknowledged);
      if (!writing) begin
        return;
      end
      write_last = last_edge;
      if (!acknowledged) begin
        write_certain = 0;
      end
    endfunction

    // Settle a write that is over by this edge.
    function void step(longint edge_number);
      if (writing && write_last >= 0 && edge_number > write_last) begin
        if (write_certain) begin
          low = write_value;
          high = write_value;
        end
        else begin
          low = (write_value < low) ? write_value : low;
          high = (write_value > high) ? write_value : high;
        end
        writing = 0;
      end
    endfunction

    function longint least(longint edge_number);
      step(edge_number);
      if (writing && edge_number >= write_first && write_value < low) begin
        return write_value;
      end
      return low;
    endfunction

    function longint most(longint edge_number);
      step(edge_number);
      if (writing && edge_number >= write_first && write_value > high) begin
        return write_value;
      end
      return high;
    endfunction

    function bit known(longint edge_number);
      return least(edge_number) == most(edge_number);
    endfunction

    // A line may be loaded into the request flops at this edge. A load in
    // the edge of a transfer needs a gap of 0.
    function bit load_allowed(longint edge_number);
      return last_transfer < 0 || edge_number - last_transfer >= least(edge_number);
    endfunction

    // With lines waiting and the gap known, the load at this edge is due.
    function bit load_due(longint edge_number, bit offered, bit ready);
      if (offered) begin
        return ready && least(edge_number) == 0;
      end
      return last_transfer < 0 || edge_number - last_transfer >= least(edge_number);
    endfunction

    function void transfer(longint edge_number);
      last_transfer = edge_number;
    endfunction

    // Edge of the next load after a transfer with a line waiting, when the
    // gap changes from one value to another at the write edge.
    static function longint offer_edge(longint transfer_edge, longint write_edge, longint old_gap,
                                       longint new_gap);
      longint edge_number;
      edge_number = transfer_edge;
      while (edge_number - transfer_edge < ((edge_number < write_edge) ? old_gap : new_gap)) begin
        edge_number++;
      end
      return edge_number;
    endfunction

  endclass

  class btbp_model;

    btbp_buffer_model buffer;
    btbp_footprint_model footprint;
    btbp_l2_gap_model l2_gap;
    bit install_en;
    int unsigned fill_lines;
    int unsigned misaligned;

    function new();
      buffer = new();
      footprint = new();
      l2_gap = new();
      reset();
    endfunction

    function void reset();
      buffer.reset();
      footprint.reset();
      l2_gap.reset();
      install_en = 1;
      fill_lines = 0;
      misaligned = 0;
    endfunction

    // One fill line taken at the port.
    function void fill(logic [47:0] address, logic [2:0] way, logic [511:0] data, longint edge_number);
      install_t entries [$];
      fill_lines++;
      if (address[5:0] != 6'd0) begin
        misaligned++;
      end
      if (!install_en) begin
        return;
      end
      btbp_compactor::compact(address[47:6], data, way, entries);
      foreach (entries[i]) begin
        buffer.install(entries[i], edge_number);
      end
    endfunction

  endclass

endpackage
