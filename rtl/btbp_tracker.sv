// Region trackers

module btbp_tracker (
  input  logic        clk,
  input  logic        logic_rst,
  input  logic        port_rst,
  input  logic        arrays_busy,
  input  logic        footprint_en,
  input  logic        fetched_valid,
  input  logic [41:0] fetched_addr,
  input  logic        request_full,
  output logic        request_valid,
  output logic        request_writeback,
  output logic [36:0] request_writeback_region,
  output logic [31:0] request_writeback_footprint,
  output logic [1:0]  request_writeback_way,
  output logic [36:0] request_region,
  output logic [4:0]  request_line,
  output logic [1:0]  request_tracker,
  input  logic        result_valid,
  input  logic [1:0]  result_tracker,
  input  logic [1:0]  result_way,
  output logic        event_region_entry,
  output logic        event_region_drop
);

  localparam int TRACKERS = 4;

  logic        capture_valid;
  logic [41:0] capture_addr;
  logic        line_valid;
  logic [41:0] line_addr;
  logic [36:0] line_region;
  logic [4:0]  line_index;

  logic        tracker_valid [TRACKERS];
  logic [36:0] tracker_region [TRACKERS];
  logic [31:0] tracker_footprint [TRACKERS];
  logic [1:0]  tracker_age [TRACKERS];
  logic [1:0]  tracker_way [TRACKERS];
  logic        tracker_pending [TRACKERS];

  logic [TRACKERS-1:0] match;
  logic        entry;
  logic        allocate;
  logic [1:0]  victim;
  logic        touch;
  logic [1:0]  touched;
  logic [31:0] line_bit;

  // capture at the west edge
  always_ff @(posedge clk) begin
    if (port_rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetched_valid && !port_rst) begin
      capture_addr <= fetched_addr;
    end
  end

  // carry east, dropping lines while disabled or while the arrays are busy
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= capture_valid & footprint_en & ~arrays_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      line_addr <= capture_addr;
    end
  end

  assign line_region = line_addr[41:5];
  assign line_index = line_addr[4:0];
  assign line_bit = 32'd1 << line_index;

  // compare the region with every tracker
  always_comb begin
    for (int t = 0; t < TRACKERS; t++) begin
      match[t] = tracker_valid[t] && tracker_region[t] == line_region;
    end
  end

  assign entry = line_valid & ~|match;
  assign allocate = entry & ~request_full;

  // Choose the victim: the lowest invalid tracker, else the oldest one
  // without a pending read. At most three reads are pending, so a victim always exists.
  always_comb begin
    logic found;
    logic [1:0] oldest_age;
    found = 1'b0;
    victim = 2'd0;
    oldest_age = 2'd0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (!tracker_valid[t]) begin
        victim = 2'(t);
        found = 1'b1;
      end
    end
    if (!found) begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (!tracker_pending[t] && (!found || tracker_age[t] > oldest_age)) begin
          victim = 2'(t);
          oldest_age = tracker_age[t];
          found = 1'b1;
        end
      end
    end
  end

  // find the tracker made youngest
  always_comb begin
    touch = allocate;
    touched = victim;
    for (int t = 0; t < TRACKERS; t++) begin
      if (line_valid && match[t]) begin
        touch = 1'b1;
        touched = 2'(t);
      end
    end
  end

  // update the trackers
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      for (int t = 0; t < TRACKERS; t++) begin
        tracker_valid[t] <= 1'b0;
        tracker_pending[t] <= 1'b0;
        tracker_age[t] <= 2'(t);
      end
    end else begin
      for (int t = 0; t < TRACKERS; t++) begin
        if (touch && tracker_age[t] < tracker_age[touched]) begin
          tracker_age[t] <= tracker_age[t] + 2'd1;
        end
        if (touch && touched == 2'(t)) begin
          tracker_age[t] <= 2'd0;
        end
        if (allocate && victim == 2'(t)) begin
          tracker_valid[t] <= 1'b1;
          tracker_pending[t] <= 1'b1;
        end
        if (result_valid && result_tracker == 2'(t)) begin
          tracker_pending[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKERS; t++) begin
      if (allocate && victim == 2'(t)) begin
        tracker_region[t] <= line_region;
        tracker_footprint[t] <= line_bit;
      end
      if (line_valid && match[t]) begin
        tracker_footprint[t] <= tracker_footprint[t] | line_bit;
      end
      if (result_valid && result_tracker == 2'(t)) begin
        tracker_way[t] <= result_way;
      end
    end
  end

  // Table request: write back the victim if it holds a region, then read
  // the new one. A valid victim never has a pending read, so its way is known.
  assign request_valid = allocate;
  assign request_writeback = tracker_valid[victim];
  assign request_writeback_region = tracker_region[victim];
  assign request_writeback_footprint = tracker_footprint[victim];
  assign request_writeback_way = tracker_way[victim];
  assign request_region = line_region;
  assign request_line = line_index;
  assign request_tracker = victim;

  // register the events
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      event_region_entry <= 1'b0;
      event_region_drop <= 1'b0;
    end else begin
      event_region_entry <= entry;
      event_region_drop <= entry & request_full;
    end
  end

endmodule
