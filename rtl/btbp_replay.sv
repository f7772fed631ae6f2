// Footprint replay and L2 filter

module btbp_replay (
  input  logic                clk,
  input  logic                logic_rst,
  input  logic                replay_en,
  input  logic [5:0]          replay_min,
  input  logic                hit_valid,
  input  logic [36:0]         hit_region,
  input  logic [31:0]         hit_footprint,
  input  logic                queue_full,
  input  logic [16*42-1:0]    history,
  input  logic [15:0]         history_valid,
  output logic                accept_valid,
  output logic [41:0]         accept_line,
  output logic                event_replay_drop,
  output logic                event_l2_filtered
);

  localparam int ENTRIES = 4;
  localparam int HISTORY = 16;

  logic        entry_valid [ENTRIES];
  logic [36:0] entry_region [ENTRIES];
  logic [31:0] entry_footprint [ENTRIES];

  logic [5:0]  line_count;
  logic        enqueue;
  logic        full;
  logic        advance;
  logic [31:0] head_lowest;
  logic [31:0] head_rest;
  logic [4:0]  head_index;
  logic        pop;
  logic        push;
  logic [ENTRIES-1:0] tail;
  logic        emit;

  logic        scan_valid;
  logic [41:0] scan_line;
  logic [HISTORY-1:0] seen;
  logic        filtered;

  // count the lines to replay in an adder tree
  always_comb begin
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, hit_footprint[2*i]} + {1'b0, hit_footprint[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    line_count = {1'b0, halves[0]} + {1'b0, halves[1]};
  end

  assign full = entry_valid[ENTRIES-1];
  assign enqueue = hit_valid & replay_en & (line_count >= replay_min);

  // The scanner waits while the L2 queue is full.
  assign advance = ~scan_valid | ~queue_full;

  // take the lowest line of the head footprint
  always_comb begin
    head_lowest = 32'd0;
    head_index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (entry_footprint[0][i]) begin
        head_lowest = 32'd1 << i;
        head_index = 5'(i);
      end
    end
    head_rest = entry_footprint[0] & ~head_lowest;
  end

  assign emit = advance & entry_valid[0] & |entry_footprint[0];
  assign pop = advance & entry_valid[0] & ~|head_rest;

  // Footprint queue, head in entry 0. The head is scanned in place and
  // leaves the queue with its last line.
  assign push = enqueue & ~full;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (pop) begin
        tail[e] = entry_valid[e] && (e == ENTRIES - 1 || !entry_valid[(e+1)%ENTRIES]);
      end else begin
        tail[e] = !entry_valid[e] && (e == 0 || entry_valid[(e+ENTRIES-1)%ENTRIES]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (push && tail[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (pop) begin
          entry_valid[e] <= e < ENTRIES - 1 && entry_valid[(e+1)%ENTRIES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push && tail[e]) begin
        entry_region[e] <= hit_region;
        entry_footprint[e] <= hit_footprint;
      end else if (pop && e < ENTRIES - 1) begin
        entry_region[e] <= entry_region[(e+1)%ENTRIES];
        entry_footprint[e] <= entry_footprint[(e+1)%ENTRIES];
      end
    end
    if (emit && !pop) begin
      entry_footprint[0] <= head_rest;
    end
  end

  // load the scan register
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      scan_valid <= 1'b0;
    end else if (advance) begin
      scan_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      scan_line <= {entry_region[0], head_index};
    end
  end

  // filter against the last lines accepted into the L2 queue
  always_comb begin
    for (int h = 0; h < HISTORY; h++) begin
      seen[h] = history_valid[h] && history[42*h +: 42] == scan_line;
    end
  end

  assign filtered = scan_valid & ~queue_full & |seen;
  assign accept_valid = scan_valid & ~queue_full & ~|seen;
  assign accept_line = scan_line;

  // register the events
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      event_replay_drop <= 1'b0;
      event_l2_filtered <= 1'b0;
    end else begin
      event_replay_drop <= enqueue & full;
      event_l2_filtered <= filtered;
    end
  end

endmodule
