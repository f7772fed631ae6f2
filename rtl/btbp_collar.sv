// Macro MBIST collar and held inputs

module btbp_collar
  import btbp_pkg::*;
#(
  parameter int WIDTH = 128,
  // 1: ce, we, addr and wdata give the next cycle's access, and the collar
  // holds the macro's input registers. 0: they give this cycle's access, and
  // the collar holds the pins between accesses.
  parameter bit INPUT_REGISTERS = 1'b1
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

  logic             test_load;
  logic             test_clk;
  logic             active;
  logic             clear_fail;
  logic             read;
  logic             test_addr0;
  logic             invert;
  logic             checkerboard;

  logic             check;
  logic             check_addr0;
  logic             check_invert;
  logic             check_checkerboard;

  logic [WIDTH-1:0] expected;
  logic             mismatch;

  // Clock the command and compare registers only around a test, a clear
  // and a reset. In any other cycle they would keep their values or load
  // ones that nothing reads.
  assign test_load = logic_rst || mbist_cmd.active || active || check;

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

  if (INPUT_REGISTERS) begin : g_input_registers
    logic             access;
    logic             access_we;
    logic [7:0]       access_addr;
    logic [WIDTH-1:0] access_wdata;
    logic             address_clk;
    logic             data_clk;
    logic             we_n;
    logic [7:0]       addr_n;
    logic [WIDTH-1:0] wdata_n;

    // choose the next access, MBIST or the logic
    assign access = !logic_rst && (mbist_cmd.active ? (mbist_cmd.read || mbist_cmd.write) : ce);
    assign access_we = mbist_cmd.active ? mbist_cmd.write : we;
    assign access_addr = mbist_cmd.active ? mbist_cmd.addr : addr;
    assign access_wdata = mbist_cmd.active ? WIDTH'(mbist_pattern(mbist_cmd.addr, mbist_cmd.invert, mbist_cmd.checkerboard))
                                           : wdata;

    // register the enable in every cycle
    always_ff @(posedge clk) begin
      macro_ce <= access;
    end

    // Load address and write enable only for an access, and write data only for a write,
    // so the macro pins keep their values in every other cycle. The registers hold the
    // complement because the kit's flops have only an inverted output, which then drives
    // the pin directly.
    btbp_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (access),
      .test_enable (clock_test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      we_n <= !access_we;
      addr_n <= ~access_addr;
    end

    assign macro_we = !we_n;
    assign macro_addr = ~addr_n;

    btbp_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (access && access_we),
      .test_enable (clock_test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      wdata_n <= ~access_wdata;
    end

    assign macro_wdata = ~wdata_n;
  end else begin : g_held_inputs
    logic             write;
    logic [7:1]       test_addr_upper;
    logic [7:0]       test_addr;
    logic             access_we;
    logic [7:0]       access_addr;
    logic [WIDTH-1:0] access_wdata;
    logic             writing;
    logic             held_clk;
    logic             held_data_clk;
    logic             held_we;
    logic [7:0]       held_addr;
    logic [WIDTH-1:0] held_wdata;

    // register the rest of the command
    always_ff @(posedge test_clk) begin
      write <= mbist_cmd.write;
      test_addr_upper <= mbist_cmd.addr[7:1];
    end

    // choose this cycle's access, MBIST or the logic
    assign test_addr = {test_addr_upper, test_addr0};
    assign macro_ce = active ? (read | write) : ce;
    assign access_we = active ? write : we;
    assign access_addr = active ? test_addr : addr;
    assign access_wdata = active ? WIDTH'(mbist_pattern(test_addr, invert, checkerboard)) : wdata;

    // Keep the last access on the pins. The logic drives these inputs from
    // registers that change in cycles without an access.
    btbp_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (macro_ce),
      .test_enable (clock_test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_we <= access_we;
      held_addr <= access_addr;
    end

    // keep the write data of the last write
    assign writing = macro_ce && access_we;

    btbp_clock_gate u_held_data_gate (
      .clk         (clk),
      .enable      (writing),
      .test_enable (clock_test_enable),
      .gated_clk   (held_data_clk)
    );

    always_ff @(posedge held_data_clk) begin
      held_wdata <= access_wdata;
    end

    assign macro_we = macro_ce ? access_we : held_we;
    assign macro_addr = macro_ce ? access_addr : held_addr;
    assign macro_wdata = writing ? access_wdata : held_wdata;
  end

  // compare the read data in the cycle after the read edge
  always_ff @(posedge test_clk) begin
    check <= active & read;
    check_addr0 <= test_addr0;
    check_invert <= invert;
    check_checkerboard <= checkerboard;
  end

  assign expected = WIDTH'(mbist_pattern({7'd0, check_addr0}, check_invert, check_checkerboard));
  assign mismatch = |(macro_rdata ^ expected);

  // hold a fail until cleared
  always_ff @(posedge test_clk) begin
    if (logic_rst || (active && clear_fail)) begin
      mbist_fail <= 1'b0;
    end else if (check && mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
