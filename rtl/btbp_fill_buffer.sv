// Fill line buffer

module btbp_fill_buffer #(
  parameter int SLOTS = 16,
  localparam int PASS_BITS = (SLOTS == 16) ? 42 : 43
) (
  input  logic clk,
  input  logic logic_rst,
  input  logic port_rst,
  input  logic arrays_busy,
  input  logic clock_test_enable,

  input  logic fill_valid,
  input  logic [47:0] fill_addr,
  input  logic [2:0] fill_way,
  input  logic [511:0] fill_data,
  output logic fill_ready,

  output logic out_valid,
  input  logic out_ready,
  output logic [PASS_BITS-1:0] out_pass,
  output logic [2:0] out_way,
  output logic [32*SLOTS-1:0] out_data,

  output logic event_fill_line,
  output logic event_misaligned
);

  logic accept;
  logic pop;
  logic last_pass;
  logic [1:0] count;
  logic [1:0] count_next;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_clk;
  logic [41:0] entry_line [2];
  logic [2:0] entry_way [2];
  logic [511:0] entry_data [2];

  // Refuse a fill while port_rst is asserted, because fill_ready only falls at the next edge.
  assign accept = fill_valid && fill_ready && !port_rst;

  // release the head after its last pass
  assign pop = out_valid && out_ready && last_pass;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  // track occupancy
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // offer room for the next cycle
  always_ff @(posedge clk) begin
    if (port_rst) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !arrays_busy && (count_next != 2'd2);
    end
  end

  // count lines and misaligned fills
  always_ff @(posedge clk) begin
    if (logic_rst) begin
      event_fill_line <= 1'b0;
      event_misaligned <= 1'b0;
    end else begin
      event_fill_line <= accept;
      event_misaligned <= accept && (fill_addr[5:0] != 6'd0);
    end
  end

  // store lines behind gated clocks
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [41:0] line;
    logic [2:0] way;
    logic [511:0] data;

    btbp_clock_gate u_gate (
      .clk(clk),
      .enable(accept && (write_pointer == 1'(entry))),
      .test_enable(clock_test_enable),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      line <= fill_addr[47:6];
      way <= fill_way;
      data <= fill_data;
    end

    assign entry_line[entry] = line;
    assign entry_way[entry] = way;
    assign entry_data[entry] = data;
  end

  // present the head line
  assign out_valid = count != 2'd0;
  assign out_way = entry_way[read_pointer];

  if (SLOTS == 16) begin : g_line_pass
    assign last_pass = 1'b1;
    assign out_pass = entry_line[read_pointer];
    assign out_data = entry_data[read_pointer];
  end else begin : g_block_pass
    logic half;

    // step through both fetch blocks
    always_ff @(posedge clk) begin
      if (logic_rst) begin
        half <= 1'b0;
      end else if (out_valid && out_ready) begin
        half <= !half;
      end
    end

    assign last_pass = half;
    assign out_pass = {entry_line[read_pointer], half};
    assign out_data = half ? entry_data[read_pointer][511:256] : entry_data[read_pointer][255:0];
  end

endmodule
