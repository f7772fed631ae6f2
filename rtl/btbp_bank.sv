// Prefetch buffer bank

module btbp_bank
  import btbp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        logic_rst,
  input  logic        clock_test_enable,
  input  logic        arrays_busy,
  input  logic        lookup_claim,
  input  logic [7:0]  lookup_set,
  input  logic        lookup_read,
  input  logic [13:0] lookup_tag,
  input  logic        lookup_select,
  output logic        lookup_hit,
  output payload_t    lookup_payload,
  input  logic [1:0]  issue_valid,
  input  install_t    issue0,
  input  install_t    issue1,
  output logic        bank_release,
  input  logic [7:0]  wait_limit,
  input  mbist_cmd_t  mbist_cmd,
  output logic [1:0]  mbist_fail,
  output logic        event_install,
  output logic        event_drop
);

  // write buffer
  logic [1:0]       entry_valid;
  logic [1:0]       entry_issued;
  logic [1:0]       entry_decided;
  logic [1:0]       entry_way;
  logic [1:0]       entry_pending;
  logic [1:0]       entry_bypassed;
  logic [1:0][7:0]  entry_age;
  logic [1:0][7:0]  entry_set;
  logic [1:0][13:0] entry_tag;
  payload_t [1:0]   entry_payload;
  logic             oldest;
  logic             youngest;
  logic [1:0]       valid_next;

  // arrival
  logic       take0;
  logic       take1;
  logic       arriving;
  install_t   incoming;
  logic [7:0] incoming_set;
  logic       free_slot;

  // schedule
  logic [1:0] arriving_slot;
  logic [1:0] reached_next;
  logic [1:0] reached;
  logic [1:0] expired;
  logic [1:0] waiting;
  logic [1:0] comparing;
  logic [1:0] drop;
  logic       writing;
  logic       write_way;
  logic       reading;
  logic       read_waiting;
  logic       read_slot;
  logic       read_arriving;
  logic       read_target;
  logic [7:0] read_set;
  logic       pending_new;

  // read pipeline
  logic read1_valid;
  logic read1_slot;
  logic read2_valid;
  logic read2_slot;

  // next access of the way macros
  logic         next_ce0;
  logic         next_ce1;
  logic         next_we;
  logic [7:0]   next_addr;
  logic [127:0] next_wdata;

  // bank input registers
  logic         access;
  logic         access_we;
  logic [7:0]   access_addr;
  logic [127:0] access_wdata;
  logic         address_clk;
  logic         data_clk;
  logic         ram_we_n;
  logic [7:0]   ram_addr_n;
  logic [127:0] ram_wdata_n;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] rdata0;
  logic [127:0] rdata1;
  buffer_word_t word0;
  buffer_word_t word1;
  payload_t     payload0;
  payload_t     payload1;

  // compare
  logic        compare_load;
  logic        compare_clk;
  logic [13:0] compare_tag;
  logic [1:0]  match;
  logic        hit_way0;
  logic        hit_way1;
  logic        compare_slot;
  logic        compare_other;
  logic        override;
  logic        override_way;
  logic        same_tag;
  logic [1:0]  effective_valid;
  logic [1:0]  effective_match;
  logic        chosen_way;
  logic        use_lfsr;
  logic [15:0] lfsr;

  assign youngest = !oldest;

  // take an entry from either issue port
  assign take0 = issue_valid[0] && (issue0.block[2:0] == 3'(BANK));
  assign take1 = issue_valid[1] && (issue1.block[2:0] == 3'(BANK));
  assign arriving = take0 || take1;
  assign incoming = take0 ? issue0 : issue1;
  assign incoming_set = incoming.block[10:3];
  assign free_slot = entry_valid[0];

  // decide one cycle ahead whether each entry reaches the wait limit
  // The compare runs on the age that the entry will have in the next cycle,
  // so the schedule sees only a flop. An arriving entry starts at age 0, which
  // no limit above 0 reaches, and a new limit counts from the cycle after its
  // write.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arriving_slot[s] = arriving && (free_slot == 1'(s));
      reached_next[s] = !arriving_slot[s] && (wait_limit != 8'd0)
                        && ({1'b0, entry_age[s]} + 9'd1 >= {1'b0, wait_limit});
    end
  end

  always_ff @(posedge clk) begin
    reached <= reached_next;
  end

  // classify the entries
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      expired[s] = entry_valid[s] && reached[s];
      waiting[s] = entry_valid[s] && !entry_issued[s] && !expired[s];
      comparing[s] = read2_valid && (read2_slot == 1'(s)) && entry_valid[s] && entry_issued[s]
                     && !entry_decided[s] && !expired[s];
    end
  end

  // write the oldest entry once its way is known
  // Lookups always win, and writes go in arrival order ahead of any read.
  assign writing = !lookup_claim && !arrays_busy
                   && ((entry_valid[oldest] && entry_decided[oldest] && !expired[oldest]) || comparing[oldest]);
  assign write_way = entry_decided[oldest] ? entry_way[oldest] : chosen_way;

  // drop one expired entry a cycle, the oldest first
  always_comb begin
    drop = 2'b00;
    if (expired[oldest]) begin
      drop[oldest] = 1'b1;
    end else if (expired[youngest] && !writing) begin
      drop[youngest] = 1'b1;
    end
  end

  // read the oldest waiting entry, else the arriving one
  assign read_waiting = waiting[0] || waiting[1];
  assign read_slot = waiting[oldest] ? oldest : youngest;
  assign read_arriving = arriving && !read_waiting;
  assign reading = !lookup_claim && !arrays_busy && !writing && (read_waiting || read_arriving);
  assign read_target = read_waiting ? read_slot : free_slot;
  assign read_set = read_waiting ? entry_set[read_slot] : incoming_set;

  // note an older entry of the same set whose write is still to come
  assign pending_new = entry_valid[!read_target] && (oldest == !read_target) && !drop[!read_target]
                       && (entry_set[!read_target] == read_set);

  // update the write buffer
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      valid_next[s] = (entry_valid[s] && !drop[s] && !(writing && (oldest == 1'(s))))
                      || (arriving && (free_slot == 1'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      entry_valid <= 2'b00;
      oldest <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      oldest <= valid_next[oldest] ? oldest : youngest;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (arriving && (free_slot == 1'(s))) begin
        entry_issued[s] <= reading && read_arriving;
        entry_decided[s] <= 1'b0;
        entry_pending[s] <= reading && read_arriving && pending_new;
        entry_bypassed[s] <= 1'b0;
        entry_age[s] <= 8'd0;
        entry_set[s] <= incoming_set;
        entry_tag[s] <= buffer_tag(incoming.block);
        entry_payload[s] <= {incoming.way, incoming.more, incoming.br0, incoming.br1};
      end else begin
        entry_age[s] <= entry_age[s] + {7'd0, (entry_age[s] != 8'hff)};
        if (reading && read_waiting && (read_slot == 1'(s))) begin
          entry_issued[s] <= 1'b1;
          entry_pending[s] <= pending_new;
        end
        if (comparing[s]) begin
          entry_decided[s] <= 1'b1;
          entry_way[s] <= chosen_way;
          entry_bypassed[s] <= override;
        end
        // A way taken over from a dropped older entry is void, so the entry reads its set again.
        if (drop[1-s] && (oldest == 1'(1-s))) begin
          entry_pending[s] <= 1'b0;
          if (entry_decided[s] && entry_bypassed[s]) begin
            entry_issued[s] <= 1'b0;
            entry_decided[s] <= 1'b0;
            entry_bypassed[s] <= 1'b0;
          end
        end
      end
    end
  end

  // track install reads to their compare
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= reading;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_slot <= read_target;
    read2_slot <= read1_slot;
  end

  // choose the next access of both ways
  // Both ways share address and write data, and only the enables differ by way.
  assign next_ce0 = lookup_claim || reading || (writing && !write_way);
  assign next_ce1 = lookup_claim || reading || (writing && write_way);
  assign next_we = writing;
  assign next_wdata = {1'b1, entry_tag[oldest], entry_payload[oldest]};

  always_comb begin
    if (lookup_claim) begin
      next_addr = lookup_set;
    end else if (writing) begin
      next_addr = entry_set[oldest];
    end else begin
      next_addr = read_set;
    end
  end

  // put MBIST ahead of the bank input registers
  assign access = !logic_rst && (mbist_cmd.active ? (mbist_cmd.read || mbist_cmd.write) : (next_ce0 || next_ce1));
  assign access_we = mbist_cmd.active ? mbist_cmd.write : next_we;
  assign access_addr = mbist_cmd.active ? mbist_cmd.addr : next_addr;
  assign access_wdata = mbist_cmd.active ? mbist_pattern(mbist_cmd.addr, mbist_cmd.invert, mbist_cmd.checkerboard)
                                         : next_wdata;

  // Load address and write enable for an access of either way, and write data
  // only for a write. A write enables one way, so the other way's pins move in
  // that cycle while its clock stays stopped. The registers hold the complement
  // because the kit's flops have only an inverted output, which then drives
  // both macro pins directly.
  btbp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (clock_test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_we_n <= !access_we;
    ram_addr_n <= ~access_addr;
  end

  btbp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access && access_we),
    .test_enable (clock_test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ram_wdata_n <= ~access_wdata;
  end

  assign ram_we = !ram_we_n;
  assign ram_addr = ~ram_addr_n;
  assign ram_wdata = ~ram_wdata_n;

  // read and write both way macros
  btbp_sram_256x128 u_way0 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .next_ce           (next_ce0),
    .we                (ram_we),
    .addr              (ram_addr),
    .wdata             (ram_wdata),
    .rdata             (rdata0),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail        (mbist_fail[0])
  );

  btbp_sram_256x128 u_way1 (
    .clk               (clk),
    .logic_rst         (logic_rst),
    .clock_test_enable (clock_test_enable),
    .next_ce           (next_ce1),
    .we                (ram_we),
    .addr              (ram_addr),
    .wdata             (ram_wdata),
    .rdata             (rdata1),
    .mbist_cmd         (mbist_cmd),
    .mbist_fail        (mbist_fail[1])
  );

  // register the tag to compare at the read edge
  // A lookup read and an install read never fall in the same cycle of a bank,
  // so one register serves both. The install's slot keeps its tag until the
  // compare, because no entry can arrive in a slot that is being read.
  assign compare_load = lookup_read || read1_valid;

  btbp_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_load),
    .test_enable (clock_test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_tag <= read1_valid ? entry_tag[read1_slot] : lookup_tag;
  end

  // compare both ways
  // The lookup path runs from here through the bank mux, so it sees only valid and tag.
  assign word0 = buffer_word_t'(rdata0);
  assign word1 = buffer_word_t'(rdata1);
  assign match[0] = word0.valid && (word0.tag == compare_tag);
  assign match[1] = word1.valid && (word1.tag == compare_tag);

  // select the lookup result, way 0 first
  assign hit_way0 = lookup_select && match[0];
  assign hit_way1 = lookup_select && match[1] && !match[0];
  assign lookup_hit = hit_way0 || hit_way1;
  assign payload0 = {word0.way, word0.more, word0.br0, word0.br1};
  assign payload1 = {word1.way, word1.more, word1.br0, word1.br1};
  assign lookup_payload = (hit_way0 ? payload0 : '0) | (hit_way1 ? payload1 : '0);

  // replace the older entry's way by its tag
  // A read can pass the write of the older entry to the same set, so the compare takes the
  // way that entry chose as holding its tag.
  assign compare_slot = read2_slot;
  assign compare_other = !read2_slot;
  assign override = entry_pending[compare_slot] && !drop[compare_other];
  assign override_way = entry_way[compare_other];
  assign same_tag = (entry_tag[compare_other] == entry_tag[compare_slot]);
  assign effective_valid[0] = (override && !override_way) || word0.valid;
  assign effective_valid[1] = (override && override_way) || word1.valid;
  assign effective_match[0] = (override && !override_way) ? same_tag : match[0];
  assign effective_match[1] = (override && override_way) ? same_tag : match[1];

  // choose the install way
  always_comb begin
    use_lfsr = 1'b0;
    if (effective_match[0]) begin
      chosen_way = 1'b0;
    end else if (effective_match[1]) begin
      chosen_way = 1'b1;
    end else if (!effective_valid[0]) begin
      chosen_way = 1'b0;
    end else if (!effective_valid[1]) begin
      chosen_way = 1'b1;
    end else begin
      chosen_way = lfsr[0];
      use_lfsr = 1'b1;
    end
  end

  // step the replacement LFSR
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      lfsr <= 16'hACE1 ^ 16'(BANK);
    end else if ((|comparing) && use_lfsr) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // release a credit per write or drop
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      event_install <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      event_install <= writing;
      event_drop <= |drop;
    end
  end

  assign bank_release = event_install || event_drop;

endmodule
