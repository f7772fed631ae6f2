// Scan shift of the netlist

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int HalfPeriod = 2500;

  logic shift_clock = 1'b0;
  logic clk;
  logic cfg_clk;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  // Both clock pins in phase
  always #HalfPeriod shift_clock = ~shift_clock;
  assign clk = shift_clock;
  assign cfg_clk = shift_clock;

  btbp dut (.*);

  int length [Chains];
  bit inversion [Chains];
  bit stream [Chains][];
  int checked [Chains];
  int mismatches [Chains];
  int first_mismatch [Chains];
  int longest = 0;
  int cycles;

  // Read the chain table
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int invert;
    int lines = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= Chains || flops < 1) begin
        $fatal(1, "scan shift: bad line %0d %0d %0d in %s", chain, flops, invert, path);
      end
      length[chain] = flops;
      inversion[chain] = invert[0];
      if (flops > longest) begin
        longest = flops;
      end
      lines++;
    end
    $fclose(file);
    if (lines != Chains) begin
      $fatal(1, "scan shift: %0d chains in %s, %0d scan pins", lines, path, Chains);
    end
  endtask

  // Build each chain's stream
  // A lone one in zeros, a lone zero in ones, then a pseudo-random run. The
  // lone bit sits at a different place in each chain, so a chain that reaches
  // the wrong pin or has the wrong length shows it.
  task automatic build_streams();
    cycles = 4 * longest + Chains;
    for (int chain = 0; chain < Chains; chain++) begin
      logic [31:0] lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      stream[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < longest) begin
          stream[chain][bit_index] = (bit_index == chain + 1);
        end else if (bit_index < 2 * longest) begin
          stream[chain][bit_index] = (bit_index != longest + chain + 1);
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][bit_index] = lfsr[0];
        end
      end
    end
  endtask

  initial begin
    read_chains();
    build_streams();
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0d ps",
             Chains, longest, cycles, 2 * HalfPeriod);

    // Shift, then compare at each falling edge
    // After n rising edges a chain of length L shows input bit n - L at its
    // pin, inverted if the chain inverts. Earlier bits are the unknown start.
    for (int chain = 0; chain < Chains; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < Chains; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = stream[chain][edges - length[chain]] ^ inversion[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edges;
            end
            mismatches[chain]++;
          end
        end
      end
      if (edges < cycles) begin
        for (int chain = 0; chain < Chains; chain++) begin
          scan_in[chain] = stream[chain][edges];
        end
      end
      if (edges % 500 == 0) begin
        $display("scan shift: %0d of %0d cycles", edges, cycles);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      $display("chain  flops  inverts  checked  mismatches  first");
      for (int chain = 0; chain < Chains; chain++) begin
        $display("%5d  %5d  %7d  %7d  %10d  %5s", chain, length[chain], inversion[chain],
                 checked[chain], mismatches[chain],
                 mismatches[chain] ? $sformatf("%0d", first_mismatch[chain]) : "-");
        if (mismatches[chain] != 0 || checked[chain] == 0) begin
          failed++;
        end
      end
      $display("%0d passed, %0d failed", Chains - failed, failed);
      if (failed != 0) begin
        $display("SCAN SHIFT FAIL");
        $error("scan shift: %0d chains failed", failed);
      end else begin
        $display("SCAN SHIFT PASS");
      end
    end
    $finish;
  end

endmodule
