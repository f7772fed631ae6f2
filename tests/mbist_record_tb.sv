// MBIST run recorded at the pins

`timescale 1ps / 1ps

module mbist_record_tb;

  localparam int Period = 889;
  localparam int ClockRise = 445;
  localparam int ConfigDrive = 222;
  localparam int Strobe = 845;
  localparam int ConfigHalf = 3;
  localparam int ResetCycles = 32;
  localparam int ClearLimit = 400;
  localparam int ClearMargin = 8;
  localparam int TestLimit = 20000;
  localparam int DoneHold = 16;
  localparam int FallCycles = 8;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic [47:0] fill_addr = '0;
  logic [2:0] fill_way = '0;
  logic [511:0] fill_data = '0;
  logic fill_ready;
  logic lkp_valid = 1'b0;
  logic [42:0] lkp_addr = '0;
  logic lkp_rsp_valid;
  logic lkp_rsp_hit;
  logic [2:0] lkp_rsp_way;
  logic [1:0] lkp_rsp_more;
  logic [2:0] lkp_rsp_br0_type;
  logic [2:0] lkp_rsp_br0_offset;
  logic [47:0] lkp_rsp_br0_target;
  logic [2:0] lkp_rsp_br1_type;
  logic [2:0] lkp_rsp_br1_offset;
  logic [47:0] lkp_rsp_br1_target;
  logic fetched_valid = 1'b0;
  logic [41:0] fetched_addr = '0;
  logic l2_req_valid;
  logic [41:0] l2_req_addr;
  logic l2_req_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  btbp dut (.*);

  int record;
  int cycle = 0;
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("mbist record: cycle %0d: %s", cycle, message);
  endtask

  // Run one cycle with the inputs as they stand and write its line
  // cfg_clk is a plain input here, high for three cycles and low for three,
  // so that the pattern needs a single cycle length. Its 5.33 ns period is
  // slower than the 4.0 ns of the specification, which is harmless because
  // the register port is not used.
  task automatic step();
    cycle++;
    clk = 1'b0;
    #(ConfigDrive);
    cfg_clk = ((cycle - 1) / ConfigHalf) % 2 == 0;
    #(ClockRise - ConfigDrive);
    clk = 1'b1;
    #(Strobe - ClockRise);
    $fdisplay(record, "%0d %b %b %b %b %b %b %b %b %b", cycle, cfg_clk, rst_n, cfg_rst_n, scan_en, test_mode,
              mbist_en, fill_ready, mbist_done, mbist_fail);
    #(Period - Strobe);
  endtask

  initial begin
    string path;
    int waited;
    int rise;
    int done;

    if (!$value$plusargs("record=%s", path)) begin
      $fatal(1, "mbist record: no +record=FILE given");
    end
    record = $fopen(path, "w");
    if (record == 0) begin
      $fatal(1, "mbist record: cannot open %s", path);
    end
    $fdisplay(record, "timing period %0d clk_rise %0d cfg_clk_drive %0d strobe %0d", Period, ClockRise, ConfigDrive,
              Strobe);
    $fdisplay(record, "cycle cfg_clk rst_n cfg_rst_n scan_en test_mode mbist_en fill_ready mbist_done mbist_fail");

    // hold both resets
    repeat (ResetCycles) step();
    $display("mbist record: resets held for %0d cycles", ResetCycles);

    // release them and wait for the clear
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("mbist record: resets released in cycle %0d", cycle + 1);
    waited = 0;
    do begin
      step();
      waited++;
    end while (fill_ready !== 1'b1 && waited < ClearLimit);
    if (fill_ready !== 1'b1) begin
      fail($sformatf("fill_ready still %b %0d cycles after the release", fill_ready, waited));
    end
    $display("mbist record: fill_ready rose in cycle %0d, the clear has finished", cycle);
    repeat (ClearMargin) step();

    // start the test and wait for mbist_done
    mbist_en = 1'b1;
    rise = cycle + 1;
    $display("mbist record: mbist_en rises in cycle %0d", rise);
    do begin
      step();
      if (cycle % 1000 == 0) begin
        $display("mbist record: cycle %0d", cycle);
      end
    end while (mbist_done !== 1'b1 && cycle - rise + 1 < TestLimit);
    done = cycle;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done still %b after %0d cycles", mbist_done, TestLimit));
    end
    if (mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_fail is %b at mbist_done", mbist_fail));
    end
    $display("mbist record: mbist_done rose in cycle %0d with mbist_fail %b", done, mbist_fail);
    $display("FIGURE mbist_cycles %0d", done - rise + 1);

    // hold the result, then drop mbist_en
    repeat (DoneHold) step();
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail("results not static while mbist_en is high");
    end
    mbist_en = 1'b0;
    $display("mbist record: mbist_en falls in cycle %0d", cycle + 1);
    repeat (FallCycles) step();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail("results did not fall with mbist_en");
    end

    $fclose(record);
    $display("mbist record: %0d cycles written to %s", cycle, path);
    if (errors == 0) begin
      $display("MBIST RECORD PASS");
    end else begin
      $display("MBIST RECORD FAIL");
      $error("mbist record: %0d errors", errors);
    end
    $finish;
  end

endmodule
