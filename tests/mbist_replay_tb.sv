// MBIST pattern replayed on the netlist

`timescale 1ps / 1ps

module mbist_replay_tb;

  localparam int Outputs = 3;
  localparam int Reported = 20;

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

  string names [Outputs] = '{"fill_ready", "mbist_done", "mbist_fail"};

  initial begin
    string path;
    int file;
    int period;
    int clock_rise;
    int config_drive;
    int strobe;
    int fields;
    int cycle;
    int number;
    int config_value;
    int reset_value;
    int config_reset_value;
    int scan_enable_value;
    int test_mode_value;
    int enable_value;
    int expected [Outputs];
    logic seen [Outputs];
    int strobes;
    int mismatches;
    int unknowns;
    int done_cycle;

    // read the timing
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "mbist replay: no +vectors=FILE given");
    end
    if (!$value$plusargs("period=%d", period) || !$value$plusargs("clk_rise=%d", clock_rise) ||
        !$value$plusargs("cfg_clk_drive=%d", config_drive) || !$value$plusargs("strobe=%d", strobe)) begin
      $fatal(1, "mbist replay: +period, +clk_rise, +cfg_clk_drive and +strobe are needed");
    end
    if (!(0 < config_drive && config_drive < clock_rise && clock_rise < strobe && strobe < period)) begin
      $fatal(1, "mbist replay: timing %0d %0d %0d %0d out of order", period, clock_rise, config_drive, strobe);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "mbist replay: cannot open %s", path);
    end
    $display("mbist replay: %s, cycle %0d ps, clk rise %0d ps, cfg_clk %0d ps, strobe %0d ps", path, period,
             clock_rise, config_drive, strobe);

    // apply each cycle and compare its strobes
    cycle = 0;
    strobes = 0;
    mismatches = 0;
    unknowns = 0;
    done_cycle = 0;
    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", number, config_value, reset_value, config_reset_value,
                       scan_enable_value, test_mode_value, enable_value, expected[0], expected[1], expected[2]);
      if (fields != 10) begin
        break;
      end
      cycle++;
      if (number != cycle) begin
        $fatal(1, "mbist replay: cycle %0d found where %0d was due", number, cycle);
      end

      clk = 1'b0;
      rst_n = reset_value[0];
      cfg_rst_n = config_reset_value[0];
      scan_en = scan_enable_value[0];
      test_mode = test_mode_value[0];
      mbist_en = enable_value[0];
      #(config_drive);
      cfg_clk = config_value[0];
      #(clock_rise - config_drive);
      clk = 1'b1;
      #(strobe - clock_rise);

      seen = '{fill_ready, mbist_done, mbist_fail};
      if (done_cycle == 0 && mbist_done === 1'b1) begin
        done_cycle = cycle;
      end
      for (int index = 0; index < Outputs; index++) begin
        if (expected[index] < 2) begin
          strobes++;
          if (seen[index] !== expected[index][0]) begin
            mismatches++;
            if (seen[index] !== 1'b0 && seen[index] !== 1'b1) begin
              unknowns++;
            end
            if (mismatches <= Reported) begin
              $display("mbist replay: cycle %0d: %s is %b, expected %0d", cycle, names[index], seen[index],
                       expected[index]);
            end
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("mbist replay: cycle %0d, %0d mismatches so far", cycle, mismatches);
      end
      #(period - strobe);
    end
    $fclose(file);

    // report
    $display("mbist replay: %0d cycles, %0d strobes, %0d mismatches, %0d of them unknown", cycle, strobes,
             mismatches, unknowns);
    if (done_cycle > 0) begin
      $display("mbist replay: mbist_done first 1 in cycle %0d", done_cycle);
    end else begin
      $display("mbist replay: mbist_done never 1");
    end
    if (mismatches == 0 && strobes > 0) begin
      $display("MBIST REPLAY PASS");
    end else begin
      $display("MBIST REPLAY FAIL");
      $error("mbist replay: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
