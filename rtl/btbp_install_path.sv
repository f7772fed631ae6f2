// Install path

module btbp_install_path
  import btbp_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic clk,
  input  logic logic_rst,
  input  logic port_rst,
  input  logic arrays_busy,
  input  logic clock_test_enable,
  input  logic install_en,

  input  logic fill_valid,
  input  logic [47:0] fill_addr,
  input  logic [2:0] fill_way,
  input  logic [511:0] fill_data,
  output logic fill_ready,

  output logic [1:0] issue_valid,
  output install_t issue0,
  output install_t issue1,
  input  logic [7:0] bank_release,

  output logic event_fill_line,
  output logic event_misaligned
);

  localparam int PASS_BITS = (SLOTS == 16) ? 42 : 43;

  logic line_valid;
  logic line_ready;
  logic [PASS_BITS-1:0] line_pass;
  logic [2:0] line_way;
  logic [32*SLOTS-1:0] line_data;
  logic slots_valid;
  logic slots_ready;
  logic [PASS_BITS-1:0] slots_pass;
  logic [2:0] slots_way;
  logic [SLOTS-1:0][2:0] slots_kind;
  logic [SLOTS-1:0][25:0] slots_displacement;
  logic [1:0] entry_valid;
  logic entry_ready;
  logic [151:0] entry0;
  logic [151:0] entry1;

  // F0 fill buffer
  btbp_fill_buffer #(
    .SLOTS(SLOTS)
  ) u_fill_buffer (
    .clk(clk),
    .logic_rst(logic_rst),
    .port_rst(port_rst),
    .arrays_busy(arrays_busy),
    .clock_test_enable(clock_test_enable),
    .fill_valid(fill_valid),
    .fill_addr(fill_addr),
    .fill_way(fill_way),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .out_valid(line_valid),
    .out_ready(line_ready),
    .out_pass(line_pass),
    .out_way(line_way),
    .out_data(line_data),
    .event_fill_line(event_fill_line),
    .event_misaligned(event_misaligned)
  );

  // F1 classify
  btbp_predecode #(
    .SLOTS(SLOTS)
  ) u_predecode (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .in_valid(line_valid),
    .in_ready(line_ready),
    .in_pass(line_pass),
    .in_way(line_way),
    .in_data(line_data),
    .out_valid(slots_valid),
    .out_ready(slots_ready),
    .out_pass(slots_pass),
    .out_way(slots_way),
    .out_kind(slots_kind),
    .out_displacement(slots_displacement)
  );

  // F2 compaction and F3 targets
  btbp_compactor #(
    .SLOTS(SLOTS)
  ) u_compactor (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .install_en(install_en),
    .in_valid(slots_valid),
    .in_ready(slots_ready),
    .in_pass(slots_pass),
    .in_way(slots_way),
    .in_kind(slots_kind),
    .in_displacement(slots_displacement),
    .out_valid(entry_valid),
    .out_ready(entry_ready),
    .out_entry0(entry0),
    .out_entry1(entry1)
  );

  // install queue
  btbp_install_queue u_install_queue (
    .clk(clk),
    .logic_rst(logic_rst),
    .clock_test_enable(clock_test_enable),
    .in_valid(entry_valid),
    .in_ready(entry_ready),
    .in_entry0(entry0),
    .in_entry1(entry1),
    .issue_valid(issue_valid),
    .issue0(issue0),
    .issue1(issue1),
    .bank_release(bank_release)
  );

endmodule
