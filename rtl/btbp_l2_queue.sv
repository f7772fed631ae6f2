// L2 request queue

module btbp_l2_queue (
  input  logic               clk,
  input  logic               logic_rst,
  input  logic               port_rst,
  input  logic               push_valid,
  input  logic [41:0]        push_line,
  output logic               full,
  output logic [16*42-1:0]   history,
  output logic [15:0]        history_valid,
  output logic               l2_req_valid,
  output logic [41:0]        l2_req_addr,
  input  logic               l2_req_ready,
  input  logic [3:0]         l2_gap,
  output logic               event_l2_request
);

  localparam int ENTRIES = 16;

  logic [41:0] line [ENTRIES];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  waiting;
  logic        load;
  logic        transfer;
  logic [3:0]  since_valid;
  logic        gap_open;

  // The ring keeps every accepted line until it is overwritten, so it also
  // serves as the history of the last 16 accepted lines for the filter.
  // A line is overwritten only after it has left through l2_req.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      line[write_pointer] <= push_line;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      history_valid <= 16'd0;
      write_pointer <= 4'd0;
    end else if (push_valid) begin
      history_valid[write_pointer] <= 1'b1;
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      history[42*e +: 42] = line[e];
    end
  end

  // Lines not yet in the output register. Full counts the output
  // register too, so at most 16 lines wait.
  assign full = waiting == 5'd16 || (waiting == 5'd15 && l2_req_valid);

  // Request spacing
  // since_valid counts the cycles since l2_req_valid was last high, which is
  // the cycle of the last transfer whenever the output register is empty. It
  // counts from l2_req_valid rather than from the transfer, so that
  // l2_req_ready reaches no new flop. With a gap set, no line is loaded while
  // the output register is full, because a transfer in that cycle would
  // start the gap.
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      since_valid <= 4'd15;
    end else if (l2_req_valid) begin
      since_valid <= 4'd1;
    end else if (since_valid != 4'd15) begin
      since_valid <= since_valid + 4'd1;
    end
  end

  // The spacing condition is decoded from flops alone and joins load beside
  // waiting, so the path from l2_req_ready is as short as without spacing.
  assign gap_open = l2_req_valid ? l2_gap == 4'd0 : since_valid >= l2_gap;

  // head logic, the only place that sees l2_req_ready
  assign transfer = l2_req_valid & l2_req_ready;
  assign load = waiting != 5'd0 && gap_open && (!l2_req_valid || l2_req_ready);

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      waiting <= 5'd0;
      read_pointer <= 4'd0;
    end else begin
      waiting <= waiting + 5'(push_valid) - 5'(load);
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      l2_req_valid <= 1'b0;
    end else if (load) begin
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      l2_req_addr <= line[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      event_l2_request <= 1'b0;
    end else begin
      event_l2_request <= transfer;
    end
  end

endmodule
