// Core registers and event counters

module btbp_registers (
  input  logic                  clk,
  input  logic                  logic_rst,
  input  logic                  clock_test_enable,
  input  logic                  request,
  input  logic                  access_write,
  input  logic [11:2]           access_address,
  input  logic [7:0]            access_wdata,
  output logic                  done,
  output logic [31:0]           read_data,
  output logic                  install_en,
  output logic                  footprint_en,
  output logic                  replay_en,
  output logic [7:0]            wait_limit,
  output logic [5:0]            replay_min,
  output logic [3:0]            l2_gap,
  input  logic [4*btbp_pkg::EVENTS-1:0]   event_count,
  input  logic                  misaligned,
  input  logic                  clear_done,
  input  logic                  mbist_done,
  input  logic                  mbist_fail,
  input  logic [4:0]            fail_macro
);

  localparam logic [31:0] ID_VALUE = 32'h42544250;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_INSTALL_WAIT = 10'h002;
  localparam logic [9:0] WORD_REPLAY_MIN = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_L2_GAP = 10'h005;
  localparam logic [9:0] WORD_COUNTER = 10'h010;

  logic access;
  logic write;
  logic [9:0] word;
  logic [2:0] control;
  logic misaligned_sticky;
  wire  [btbp_pkg::EVENTS-1:0][3:0] event_held;
  logic events_load;
  logic events_clk;
  logic [btbp_pkg::EVENTS-1:0][31:0] counter;
  logic [btbp_pkg::EVENTS-1:0] counter_clear;
  logic [btbp_pkg::EVENTS-1:0] counter_load;
  logic [btbp_pkg::EVENTS-1:0] counter_clk;
  logic [31:0] selected;

  // No access starts in reset. Done drops only once the request has gone,
  // so a transfer open across a reset is performed exactly once.
  assign access = request & ~done & ~logic_rst;
  assign write = access & access_write;
  assign word = access_address;

  always_ff @(posedge clk) begin
    if (!request) begin
      done <= 1'b0;
    end else if (access) begin
      done <= 1'b1;
    end
  end

  // write the control registers
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      control <= 3'b111;
      wait_limit <= 8'd8;
      replay_min <= 6'd1;
      l2_gap <= 4'd0;
    end else if (write) begin
      if (word == WORD_CONTROL) begin
        control <= access_wdata[2:0];
      end
      if (word == WORD_INSTALL_WAIT) begin
        wait_limit <= access_wdata[7:0];
      end
      if (word == WORD_REPLAY_MIN) begin
        replay_min <= access_wdata[5:0];
      end
      if (word == WORD_L2_GAP) begin
        l2_gap <= access_wdata[3:0];
      end
    end
  end

  assign install_en = control[0];
  assign footprint_en = control[1];
  assign replay_en = control[2];

  // Sticky misaligned flag. A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      misaligned_sticky <= 1'b0;
    end else if (misaligned) begin
      misaligned_sticky <= 1'b1;
    end else if (write && word == WORD_STATUS && access_wdata[0]) begin
      misaligned_sticky <= 1'b0;
    end
  end

  // Hold the event counts for one cycle ahead of the counter adders
  // The bank sums and the 32-bit add do not fit in one cycle at 800 ps. Only
  // the bank sums are 4 bits wide, and every other event drives bit 0 alone,
  // so the upper bits of the rest are not registered.
  assign events_load = logic_rst || (|event_count) || (|event_held);

  btbp_clock_gate u_events_gate (
    .clk         (clk),
    .enable      (events_load),
    .test_enable (clock_test_enable),
    .gated_clk   (events_clk)
  );

  for (genvar i = 0; i < btbp_pkg::EVENTS; i++) begin : g_event
    if (i == btbp_pkg::EVENT_INSTALLS || i == btbp_pkg::EVENT_INSTALL_DROPS) begin : g_sum
      logic [3:0] held;

      always_ff @(posedge events_clk) begin
        held <= logic_rst ? 4'd0 : event_count[4*i +: 4];
      end

      assign event_held[i] = held;
    end else begin : g_single
      logic held;

      always_ff @(posedge events_clk) begin
        held <= !logic_rst && event_count[4*i];
      end

      assign event_held[i] = {3'd0, held};
    end
  end

  // Event counters. Each counter adds the events of the cycle before. A write
  // clears the counter, and the held events of that cycle are still counted.
  // Each counter is clocked only in a cycle in which it changes.
  for (genvar i = 0; i < btbp_pkg::EVENTS; i++) begin : g_counter
    assign counter_clear[i] = write && word == WORD_COUNTER + 10'(i);
    assign counter_load[i] = logic_rst || counter_clear[i] || (event_held[i] != 4'd0);

    btbp_clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_load[i]),
      .test_enable (clock_test_enable),
      .gated_clk   (counter_clk[i])
    );

    always_ff @(posedge counter_clk[i]) begin
      if (logic_rst) begin
        counter[i] <= 32'd0;
      end else if (counter_clear[i]) begin
        counter[i] <= {28'd0, event_held[i]};
      end else begin
        counter[i] <= counter[i] + {28'd0, event_held[i]};
      end
    end
  end

  // select the read data
  always_comb begin
    selected = 32'd0;
    case (word)
      WORD_ID: selected = ID_VALUE;
      WORD_CONTROL: selected = {29'd0, control};
      WORD_INSTALL_WAIT: selected = {24'd0, wait_limit};
      WORD_REPLAY_MIN: selected = {26'd0, replay_min};
      WORD_STATUS: selected = {23'd0, fail_macro, mbist_fail, mbist_done, clear_done, misaligned_sticky};
      WORD_L2_GAP: selected = {28'd0, l2_gap};
      default: begin
        for (int i = 0; i < btbp_pkg::EVENTS; i++) begin
          if (word == WORD_COUNTER + 10'(i)) begin
            selected = counter[i];
          end
        end
      end
    endcase
  end

  // hold the read data
  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_data <= selected;
    end
  end

endmodule
