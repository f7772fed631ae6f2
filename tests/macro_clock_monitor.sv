// Macro clock and input hold monitor

`timescale 1ps / 1ps

// Counts of every bound monitor
// Each monitor enrols here at time 0, so that the last one to report at the
// end of the run can print the group means and the verdict.
package macro_clock_pkg;

  localparam int LIMIT = 64;
  localparam int SHOWN = 8;
  localparam int BUFFER = 0;
  localparam int FOOTPRINT = 1;

  int macros;
  int reported;
  int shown_clock;
  int shown_input;
  int shown_data;
  int groups [LIMIT];
  longint cycles [LIMIT];
  longint accesses [LIMIT];
  longint window_cycles [LIMIT];
  longint window_accesses [LIMIT];
  longint mbist_accesses [LIMIT];
  longint reset_accesses [LIMIT];
  longint edges [LIMIT];
  longint mismatches [LIMIT];
  longint changes [LIMIT];
  longint data_changes [LIMIT];
  longint power_on_cycles;
  longint reset_cycles;
  longint pin_reset_cycles;
  longint mbist_cycles;
  longint test_cycles;
  longint mbist_mismatches;
  longint reset_mismatches;
  longint mbist_changes;
  longint reset_changes;

  // Enrol one monitor
  function automatic int enrol(int group);
    int index;
    index = macros;
    if (index < LIMIT) begin
      groups[index] = group;
    end
    macros++;
    return index;
  endfunction

  // Name the run as the testbench does
  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    return name;
  endfunction

  function automatic real percent(longint part, longint whole);
    return whole > 0 ? 100.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  // Add up over the macros
  function automatic longint total(ref longint counts [LIMIT]);
    longint sum;
    sum = 0;
    for (int i = 0; i < macros && i < LIMIT; i++) begin
      sum += counts[i];
    end
    return sum;
  endfunction

  function automatic longint fewest(ref longint counts [LIMIT]);
    longint least;
    least = macros > 0 ? counts[0] : 0;
    for (int i = 1; i < macros && i < LIMIT; i++) begin
      least = counts[i] < least ? counts[i] : least;
    end
    return least;
  endfunction

  // Print the group means and the verdict once every macro has reported
  function automatic void summarize();
    string test;
    int expected;
    int allowed;
    int members [2];
    real duty [2];
    real window_duty [2];
    longint bad_clock;
    longint bad_input;
    longint bad_data;
    bit windowed;
    bit failed;
    test = run_name();
    if (!$value$plusargs("macros=%d", expected)) begin
      expected = 0;
    end
    if (!$value$plusargs("test_mode_cycles=%d", allowed)) begin
      allowed = 0;
    end

    // Average the duty over each group
    members = '{0, 0};
    duty = '{0.0, 0.0};
    window_duty = '{0.0, 0.0};
    for (int i = 0; i < macros && i < LIMIT; i++) begin
      members[groups[i]]++;
      duty[groups[i]] += percent(accesses[i], cycles[i]);
      window_duty[groups[i]] += percent(window_accesses[i], window_cycles[i]);
    end

    // Print the summary
    bad_clock = total(mismatches);
    bad_input = total(changes);
    bad_data = total(data_changes);
    windowed = total(window_cycles) > 0;
    $display("macro clock: run %s, %0d macros, %0d prefetch buffer, %0d footprint table", test, macros,
             members[BUFFER], members[FOOTPRINT]);
    for (int g = 0; g < 2; g++) begin
      if (windowed) begin
        $display("macro clock: mean duty of the %s macros %0.1f%% in the %0d-cycle workload window, %0.1f%% over the judged run",
                 g == BUFFER ? "prefetch buffer" : "footprint table", members[g] > 0 ? window_duty[g] / members[g] : 0.0,
                 window_cycles[0], members[g] > 0 ? duty[g] / members[g] : 0.0);
      end else begin
        $display("macro clock: mean duty of the %s macros %0.1f%% over the %0d-cycle judged run",
                 g == BUFFER ? "prefetch buffer" : "footprint table", members[g] > 0 ? duty[g] / members[g] : 0.0,
                 cycles[0]);
      end
    end
    $display("macro clock: %0d judged cycles in core reset, %0d of them with rst_n low, %0d accesses in them",
             reset_cycles, pin_reset_cycles, total(reset_accesses));
    $display("macro clock: %0d judged cycles with mbist_en high, %0d accesses in them, at least %0d a macro",
             mbist_cycles, total(mbist_accesses), fewest(mbist_accesses));
    $display("macro clock: %0d power-on reset cycles before the judged run, %0d cycles left out with scan_en or test_mode set (%0d allowed)",
             power_on_cycles, test_cycles, allowed);
    $display("macro clock: %0d clock mismatches (%0d in MBIST, %0d in core reset), %0d input changes without access (%0d in MBIST, %0d in core reset)",
             bad_clock, mbist_mismatches, reset_mismatches, bad_input, mbist_changes, reset_changes);

    $display("macro clock: %0d write data changes in cycles without a write", bad_data);

    // Give the verdict
    failed = bad_clock != 0 || bad_input != 0 || bad_data != 0 || test_cycles > allowed || macros > LIMIT || total(cycles) == 0;
    if (test == "workload" && !windowed) begin
      $display("macro clock: the workload window was never opened");
      failed = 1;
    end
    if ((test == "mbist" || test == "mbist_fault") && (mbist_cycles == 0 || fewest(mbist_accesses) == 0)) begin
      $display("macro clock: the march did not reach every macro");
      failed = 1;
    end
    if (test == "core_reset" && pin_reset_cycles == 0) begin
      $display("macro clock: no core reset within the judged run");
      failed = 1;
    end
    if (expected > 0 && macros != expected) begin
      $display("macro clock: %0d macros seen, %0d expected", macros, expected);
      failed = 1;
    end
    if (failed) begin
      $display("MACRO CLOCK FAIL");
      $error("macro clock check failed");
    end else begin
      $display("MACRO CLOCK PASS");
    end
  endfunction

endpackage

module macro_clock_monitor #(
  parameter int GROUP = macro_clock_pkg::BUFFER,
  parameter int WIDTH = 128
) (
  input logic             clk,
  input logic             ce_in,
  input logic             we_in,
  input logic [7:0]       addr_in,
  input logic [WIDTH-1:0] wd_in
);

  import macro_clock_pkg::*;

  int index;
  string name;
  bit judging;
  bit sampled;
  logic ce;
  bit in_window;
  bit in_mbist;
  bit in_test;
  bit test_before;
  bit [3:0] reset_history;
  logic [WIDTH+8:0] inputs;
  logic [WIDTH+8:0] inputs_before;
  int rises;
  int unknown;
  longint cycle_count;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 17);
    index = enrol(GROUP);
    judging = 0;
    sampled = 0;
    in_test = 0;
    reset_history = '0;
    rises = 0;
    unknown = 0;
    cycle_count = 0;
  end

  // Count the edges at the macro's own clock pin
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      rises++;
    end
  end

  always @(clk) begin
    if (clk !== 1'b0 && clk !== 1'b1) begin
      unknown++;
    end
  end

  // Sample the pins at the core clock's rising edge, ahead of any register update
  // The judged run starts with the first rising edge after the power-on reset
  // is released, so the clear after it is judged as well. The power-on reset
  // is left out because ce_in and the gated clocks are unknown until the
  // synchronized reset reaches the enables. A cycle counts as in core reset
  // while rst_n was low at its edge or at one of the three before, which
  // covers the pin and the synchronizer. Such cycles are judged like any other.
  always @(posedge btbp_tb.clk) begin
    if (btbp_tb.rst_n === 1'b1) begin
      judging = 1'b1;
    end
    ce = ce_in;
    inputs = {we_in, addr_in, wd_in};
    reset_history = {reset_history[2:0], btbp_tb.rst_n !== 1'b1};
    in_mbist = btbp_tb.mbist_en === 1'b1;
    in_window = btbp_tb.window_start >= 0 && btbp_tb.cycle + 1 >= btbp_tb.window_start
                && btbp_tb.cycle + 1 < btbp_tb.window_end;

    // Leave out cycles in test mode
    // Test mode and scan_en open every clock gate through its test enable, so
    // the macros are clocked in every such cycle by design. The hold rule is
    // also left out in the cycle after one, as the holding registers were
    // clocked in it.
    test_before = in_test;
    in_test = btbp_tb.scan_en !== 1'b0 || btbp_tb.test_mode !== 1'b0;
    if (index == 0) begin
      if (!judging) begin
        power_on_cycles++;
      end else if (in_test) begin
        test_cycles++;
      end
    end

    if (judging && sampled && !in_test && !test_before && ce !== 1'b1 && inputs !== inputs_before) begin
      changes[index]++;
      mbist_changes += in_mbist;
      reset_changes += (reset_history != 0);
      if (shown_input < SHOWN) begin
        shown_input++;
        $display("macro clock: input change without access at edge %0d (%0t ps), %s, ce_in %b, we_in %b to %b, addr_in %h to %h, wd_in %s%s%s",
                 btbp_tb.cycle + 1, $time, name, ce, inputs_before[WIDTH+8], inputs[WIDTH+8], inputs_before[WIDTH+7:WIDTH],
                 inputs[WIDTH+7:WIDTH], inputs[WIDTH-1:0] !== inputs_before[WIDTH-1:0] ? "changed" : "held",
                 reset_history != 0 ? ", in core reset" : "", in_mbist ? ", in MBIST" : "");
      end
    end
    // Write data may change only for a write
    if (judging && sampled && !in_test && !test_before && !(ce === 1'b1 && we_in === 1'b1)
        && inputs[WIDTH-1:0] !== inputs_before[WIDTH-1:0]) begin
      data_changes[index]++;
      if (shown_data < SHOWN) begin
        shown_data++;
        $display("macro clock: write data change without a write at edge %0d (%0t ps), %s, ce_in %b, we_in %b%s%s",
                 btbp_tb.cycle + 1, $time, name, ce, we_in, reset_history != 0 ? ", in core reset" : "",
                 in_mbist ? ", in MBIST" : "");
      end
    end
    inputs_before = inputs;
    sampled = 1'b1;
  end

  // Judge each cycle 1 ps after the core clock's falling edge
  // A cycle runs between two falling edges and holds one rising edge of the
  // core clock, where the macro must get exactly one edge if ce_in is high.
  always @(negedge btbp_tb.clk) begin
    #1;
    if (judging && sampled && !in_test) begin
      cycle_count++;
      cycles[index]++;
      accesses[index] += (ce === 1'b1);
      edges[index] += rises;
      if (in_window) begin
        window_cycles[index]++;
        window_accesses[index] += (ce === 1'b1);
      end
      if (in_mbist) begin
        mbist_accesses[index] += (ce === 1'b1);
      end
      if (reset_history != 0) begin
        reset_accesses[index] += (ce === 1'b1);
      end
      if (index == 0) begin
        mbist_cycles += in_mbist;
        reset_cycles += (reset_history != 0);
        pin_reset_cycles += reset_history[0];
      end
      if ((ce !== 1'b0 && ce !== 1'b1) || unknown != 0 || rises != (ce === 1'b1 ? 1 : 0)) begin
        mismatches[index]++;
        mbist_mismatches += in_mbist;
        reset_mismatches += (reset_history != 0);
        if (shown_clock < SHOWN) begin
          shown_clock++;
          $display("macro clock: mismatch at edge %0d (cycle ending at %0t ps), %s, ce_in %b, %0d clock edges, %0d unknown%s%s",
                   btbp_tb.cycle, $time - 1, name, ce, rises, unknown, reset_history != 0 ? ", in core reset" : "",
                   in_mbist ? ", in MBIST" : "");
        end
      end
      if (index == 0 && cycle_count % 2000 == 0) begin
        $display("macro clock: %0d cycles judged, %0d macros, %0d clock mismatches, %0d input changes without access",
                 cycle_count, macros, total(mismatches), total(changes));
      end
    end
    rises = 0;
    unknown = 0;
  end

  // Report this macro, and the whole check after the last one
  final begin
    $display("macro clock: %s: %0d cycles, %0d accesses, duty %0.1f%%%s, %0d in MBIST, %0d in core reset, %0d clock edges, %0d mismatches, %0d input changes without access",
             name, cycles[index], accesses[index], percent(accesses[index], cycles[index]),
             window_cycles[index] > 0 ? $sformatf(" (%0.1f%% in the window)", percent(window_accesses[index],
             window_cycles[index])) : "", mbist_accesses[index], reset_accesses[index], edges[index], mismatches[index],
             changes[index]);
    reported++;
    if (reported == macros) begin
      summarize();
    end
  end

endmodule

bind fakeram_256x128 macro_clock_monitor #(
  .GROUP(macro_clock_pkg::BUFFER),
  .WIDTH(128)
) u_clock_monitor (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in)
);

bind fakeram_256x64 macro_clock_monitor #(
  .GROUP(macro_clock_pkg::FOOTPRINT),
  .WIDTH(64)
) u_clock_monitor (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in)
);
