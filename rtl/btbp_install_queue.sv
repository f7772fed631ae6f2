// Install queue

module btbp_install_queue
  import btbp_pkg::*;
(
  input  logic clk,
  input  logic logic_rst,
  input  logic clock_test_enable,

  // install_t with the two zero bits under each target left out
  input  logic [1:0] in_valid,
  output logic in_ready,
  input  logic [151:0] in_entry0,
  input  logic [151:0] in_entry1,

  output logic [1:0] issue_valid,
  output install_t issue0,
  output install_t issue1,
  input  logic [7:0] bank_release
);

  localparam int ENTRIES = 8;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_clk;
  logic [151:0] entry_data [ENTRIES];
  logic [ENTRIES-1:0][2:0] entry_bank;
  logic [PAIRS-1:0] order;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [7:0][1:0] credit;
  logic [7:0][1:0] credit_next;
  logic [1:0][2:0] arrival_bank;
  logic [1:0][ENTRIES-1:0] arrival_wait;
  logic [1:0] arrival_ready;
  logic [ENTRIES-1:0] first_arrival;
  logic [ENTRIES-1:0] leave;
  logic [ENTRIES-1:0] stay;
  logic [ENTRIES-1:0][ENTRIES-1:0] wait_for;
  logic [ENTRIES-1:0][ENTRIES-1:0] wait_next;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] ready_next;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] free_second;
  logic [ENTRIES-1:0] second_slot;
  logic [ENTRIES-1:0] insert;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pick_first;
  logic [ENTRIES-1:0] pick_second;
  logic [7:0] spend;
  logic [151:0] first_data;
  logic [151:0] second_data;
  logic [1:0] issue_clk;
  logic [151:0] issue_data0;
  logic [151:0] issue_data1;

  // Bit pair(i, j) with i < j is set while entry i is older than entry j.
  function automatic int pair(int lower, int upper);
    return lower * (2 * ENTRIES - lower - 1) / 2 + upper - lower - 1;
  endfunction

  // detect two or more set bits
  function automatic logic several(logic [ENTRIES-1:0] bits);
    logic seen;
    several = 1'b0;
    seen = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      several = several || (seen && bits[index]);
      seen = seen || bits[index];
    end
  endfunction

  // keep the lowest set bit
  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      lowest[index] = bits[index] && !seen;
      seen = seen || bits[index];
    end
  endfunction

  // expand older[i][j]: entry j is older than entry i
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          older[i][j] = order[pair(j, i)];
        end else if (j > i) begin
          older[i][j] = !order[pair(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // choose free entries for the arrivals
  assign free_first = lowest(~entry_valid);
  assign free_second = lowest(~entry_valid & ~free_first);

  // accept the offered entries when they fit
  assign in_ready = several(~entry_valid) || (!(in_valid[0] && in_valid[1]) && (|(~entry_valid)));
  assign second_slot = in_valid[0] ? free_second : free_first;
  assign insert = ({ENTRIES{in_valid[0] && in_ready}} & free_first) | ({ENTRIES{in_valid[1] && in_ready}} & second_slot);

  // read each entry's bank
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_bank
    assign entry_bank[entry] = entry_data[entry][111:109];
  end

  // A candidate is the oldest entry of its bank and its bank has a credit. Both facts are kept in ready, one cycle
  // ahead, so that the pick starts from flops.
  assign candidate = ready;

  // Pick the two oldest candidates. Each is the head of its own bank, so the two picks never share a bank.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [ENTRIES-1:0] ahead;
      ahead = candidate & older[i];
      pick_first[i] = candidate[i] && !(|ahead);
      pick_second[i] = candidate[i] && (|ahead) && !several(ahead);
    end
  end

  // spend and return credits
  assign leave = pick_first | pick_second;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      spend[bank] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        spend[bank] = spend[bank] || (leave[i] && (entry_bank[i] == 3'(bank)));
      end
      if (spend[bank] && !bank_release[bank]) begin
        credit_next[bank] = credit[bank] - 2'd1;
      end else if (!spend[bank] && bank_release[bank]) begin
        credit_next[bank] = credit[bank] + 2'd1;
      end else begin
        credit_next[bank] = credit[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      credit <= {8{2'd2}};
    end else begin
      credit <= credit_next;
    end
  end

  // Track, for each entry, the older entries of its bank that stay in the queue. The second arrival of a cycle
  // also waits for the first when both go to one bank.
  assign stay = entry_valid & ~leave;
  assign first_arrival = free_first & {ENTRIES{in_valid[0]}};
  assign arrival_bank[0] = in_entry0[111:109];
  assign arrival_bank[1] = in_entry1[111:109];

  always_comb begin
    for (int arrival = 0; arrival < 2; arrival++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        arrival_wait[arrival][j] = stay[j] && (entry_bank[j] == arrival_bank[arrival]);
      end
    end
    if (in_valid[0] && (arrival_bank[0] == arrival_bank[1])) begin
      arrival_wait[1] |= free_first;
    end
    for (int arrival = 0; arrival < 2; arrival++) begin
      arrival_ready[arrival] = !(|arrival_wait[arrival]) && (credit_next[arrival_bank[arrival]] != 2'd0);
    end
  end

  // Build the next wait and ready bits apart from the slot choice, which only selects at the end.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert[i] && first_arrival[i]) begin
        wait_next[i] = arrival_wait[0];
        ready_next[i] = arrival_ready[0];
      end else if (insert[i]) begin
        wait_next[i] = arrival_wait[1];
        ready_next[i] = arrival_ready[1];
      end else begin
        wait_next[i] = wait_for[i] & ~leave;
        ready_next[i] = stay[i] && !(|wait_next[i]) && (credit_next[entry_bank[i]] != 2'd0);
      end
    end
  end

  // update valid bits, age order and ready bits
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      entry_valid <= '0;
      order <= '0;
      wait_for <= '0;
      ready <= '0;
    end else begin
      entry_valid <= stay | insert;
      wait_for <= wait_next;
      ready <= ready_next;
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (insert[j]) begin
            order[pair(i, j)] <= entry_valid[i] || insert[i];
          end else if (insert[i]) begin
            order[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // store entries behind gated clocks
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [151:0] data;

    btbp_clock_gate u_gate (
      .clk(clk),
      .enable(insert[entry]),
      .test_enable(clock_test_enable),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= first_arrival[entry] ? in_entry0 : in_entry1;
    end

    assign entry_data[entry] = data;
  end

  // select the picked entries
  always_comb begin
    first_data = '0;
    second_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_data |= {152{pick_first[i]}} & entry_data[i];
      second_data |= {152{pick_second[i]}} & entry_data[i];
    end
  end

  // register the issue ports
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      issue_valid <= 2'b00;
    end else begin
      issue_valid <= {several(candidate), |candidate};
    end
  end

  btbp_clock_gate u_gate_issue0 (
    .clk(clk),
    .enable(|candidate),
    .test_enable(clock_test_enable),
    .gated_clk(issue_clk[0])
  );

  btbp_clock_gate u_gate_issue1 (
    .clk(clk),
    .enable(several(candidate)),
    .test_enable(clock_test_enable),
    .gated_clk(issue_clk[1])
  );

  always_ff @(posedge issue_clk[0]) begin
    issue_data0 <= first_data;
  end

  always_ff @(posedge issue_clk[1]) begin
    issue_data1 <= second_data;
  end

  // restore the zero target bits
  assign issue0 = {issue_data0[151:52], 2'b00, issue_data0[51:0], 2'b00};
  assign issue1 = {issue_data1[151:52], 2'b00, issue_data1[51:0], 2'b00};

endmodule
