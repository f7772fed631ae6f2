// Macro MBIST collar

module btbp_collar
  import btbp_pkg::*;
#(
  parameter int WIDTH = 128,
  // 1: ce gives the next cycle's access and the collar registers it, while we,
  // addr and wdata come from the bank's input registers. 0: every input gives
  // this cycle's access.
  parameter bit REGISTER_ENABLE = 1'b1
) (
  input  logic             clk,
  input  logic             logic_rst,
  input  logic             clock_test_enable,
  input  mbist_cmd_t       mbist_cmd,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata,
  output logic             mbist_fail
);

  localparam int SLICE_WIDTH = 32;
  localparam int SLICES = WIDTH / SLICE_WIDTH;

  logic             test_load;
  logic             test_clk;
  logic             active;
  logic             clear_fail;
  logic             read;
  logic             test_addr0;
  logic             invert;
  logic             checkerboard;

  logic             clearing;
  logic             check;
  logic [1:0]       check_pattern;

  logic [SLICES-1:0] slice_differs;
  logic [SLICES-1:0] slice_mismatch;

  // Clock the command and compare registers only around a test, a clear
  // and a reset. In any other cycle they would keep their values or load
  // ones that nothing reads.
  assign test_load = logic_rst || mbist_cmd.active || active || check || (|slice_mismatch);

  btbp_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (test_load),
    .test_enable (clock_test_enable),
    .gated_clk   (test_clk)
  );

  // register the command for the compare
  always_ff @(posedge test_clk) begin
    if (logic_rst) begin
      active <= 1'b0;
    end else begin
      active <= mbist_cmd.active;
    end
  end

  always_ff @(posedge test_clk) begin
    clear_fail <= mbist_cmd.clear_fail;
    read <= mbist_cmd.read;
    test_addr0 <= mbist_cmd.addr[0];
    invert <= mbist_cmd.invert;
    checkerboard <= mbist_cmd.checkerboard;
  end

  if (REGISTER_ENABLE) begin : g_register_enable
    logic access;

    // Register the enable of the next access, MBIST or the logic
    // The bank's shared input registers load the other pins at the same edge.
    assign access = !logic_rst && (mbist_cmd.active ? (mbist_cmd.read || mbist_cmd.write) : ce);

    always_ff @(posedge clk) begin
      macro_ce <= access;
    end

    assign macro_we = we;
    assign macro_addr = addr;
    assign macro_wdata = wdata;
  end else begin : g_select_inputs
    logic       write;
    logic [7:1] test_addr_upper;
    logic [7:0] test_addr;

    // register the rest of the command
    always_ff @(posedge test_clk) begin
      write <= mbist_cmd.write;
      test_addr_upper <= mbist_cmd.addr[7:1];
    end

    // give the macro pins to MBIST while active
    assign test_addr = {test_addr_upper, test_addr0};
    assign macro_ce = active ? (read | write) : ce;
    assign macro_we = active ? write : we;
    assign macro_addr = active ? test_addr : addr;
    assign macro_wdata = active ? WIDTH'(mbist_pattern(test_addr, invert, checkerboard)) : wdata;
  end

  // compare the read data in the cycle after the read edge
  // The pattern repeats every two bits, so only its lowest two are registered.
  always_ff @(posedge test_clk) begin
    check <= active & read;
    check_pattern <= 2'(mbist_pattern({7'd0, test_addr0}, invert, checkerboard));
  end

  // Compare each slice's even and odd bits with their pattern bit at the end
  // of an AND and an OR tree, so that the two pattern flops drive a few gates
  // and not every data bit.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SLICE_WIDTH/2-1:0] even_bits;
    logic [SLICE_WIDTH/2-1:0] odd_bits;
    logic                     even_differs;
    logic                     odd_differs;

    for (genvar bit_index = 0; bit_index < SLICE_WIDTH / 2; bit_index++) begin : g_bit
      assign even_bits[bit_index] = macro_rdata[slice*SLICE_WIDTH + 2*bit_index];
      assign odd_bits[bit_index] = macro_rdata[slice*SLICE_WIDTH + 2*bit_index + 1];
    end

    assign even_differs = check_pattern[0] ? !(&even_bits) : (|even_bits);
    assign odd_differs = check_pattern[1] ? !(&odd_bits) : (|odd_bits);
    assign slice_differs[slice] = even_differs || odd_differs;
  end

  // Register a mismatch flag per slice and set the sticky fail from the flags
  // one cycle later, because the full compare and the fail do not fit in one
  // cycle at 800 ps. A clear also drops the flags, so no read ahead of the clear
  // can set the fail after it.
  assign clearing = active && clear_fail;

  always_ff @(posedge test_clk) begin
    if (logic_rst || clearing) begin
      slice_mismatch <= '0;
    end else begin
      slice_mismatch <= {SLICES{check}} & slice_differs;
    end
  end

  // hold a fail until cleared
  always_ff @(posedge test_clk) begin
    if (logic_rst || clearing) begin
      mbist_fail <= 1'b0;
    end else if (|slice_mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
