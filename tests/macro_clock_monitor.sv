// Macro clock and input monitor

`timescale 1ps / 1ps

// Counts of every bound monitor
// Each monitor enrols here at time 0, so that the last one to report at the
// end of the run can print the group figures and the verdict. The enable
// monitor of the RTL adds its counts here as well.
package macro_clock_pkg;

  localparam int LIMIT = 64;
  localparam int BANK_LIMIT = 16;
  localparam int SHOWN = 8;
  localparam int PINS = 137;
  localparam int BUFFER = 0;
  localparam int FOOTPRINT = 1;

  int macros;
  int reported;
  int shown_clock;
  int shown_input;
  int shown_data;
  int shown_enable;
  int groups [LIMIT];
  int banks [LIMIT];
  int ways [LIMIT];
  int bank_members [BANK_LIMIT][2];
  logic sampled_ce [LIMIT];
  logic sampled_we [LIMIT];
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
  longint access_toggles [LIMIT];
  longint idle_cycles [LIMIT];
  longint idle_toggles [LIMIT];
  longint idle_data_toggles [LIMIT];
  longint window_idle_toggles [LIMIT];
  longint power_on_cycles;
  longint reset_cycles;
  longint pin_reset_cycles;
  longint mbist_cycles;
  longint test_cycles;
  longint mbist_mismatches;
  longint reset_mismatches;
  longint mbist_changes;
  longint reset_changes;
  longint mbist_data_changes;
  longint reset_data_changes;
  int unpaired;

  // Enable rule of the RTL
  int enable_ways;
  longint enable_cycles;
  longint enable_mismatches;
  longint lookups;
  longint install_reads;
  longint install_writes [2];
  longint table_reads;
  longint table_writes;
  longint buffer_mbist_reads;
  longint buffer_mbist_writes;
  longint table_mbist_reads;
  longint table_mbist_writes;

  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  // Take the number that follows a key in an instance path, or -1
  function automatic int path_number(string path, string key);
    int number;
    int position;
    number = -1;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key && is_digit(path[i + key.len()])) begin
        number = 0;
        position = i + key.len();
        while (position < path.len() && is_digit(path[position])) begin
          number = 10 * number + (path[position] - "0");
          position++;
        end
      end
    end
    return number;
  endfunction

  // Enrol one monitor and pair the prefetch buffer ways by bank
  // The RTL path holds u_buffer.u_bankN.u_wayW.u_macro, and the flat netlist
  // the same text as one escaped name.
  function automatic int enrol(int group, string path);
    int index;
    int bank;
    int way;
    index = macros;
    macros++;
    if (index >= LIMIT) begin
      return LIMIT - 1;
    end
    groups[index] = group;
    banks[index] = -1;
    ways[index] = -1;
    if (group == BUFFER) begin
      bank = path_number(path, "u_bank");
      way = path_number(path, "u_way");
      if (bank >= 0 && bank < BANK_LIMIT && way >= 0 && way < 2 && bank_members[bank][way] == 0) begin
        banks[index] = bank;
        ways[index] = way;
        bank_members[bank][way] = index + 1;
      end else begin
        $display("macro clock: no bank and way found in %s", path);
        unpaired++;
      end
    end
    return index;
  endfunction

  // Give the monitor index of the bank's other way, or -1
  function automatic int partner(int index);
    if (banks[index] < 0) begin
      return -1;
    end
    return bank_members[banks[index]][1 - ways[index]] - 1;
  endfunction

  // Count the pins that moved, unknown values included
  function automatic int toggled(logic [PINS-1:0] value, logic [PINS-1:0] last);
    int count;
    if (!$isunknown(value) && !$isunknown(last)) begin
      return $countones(value ^ last);
    end
    count = 0;
    for (int i = 0; i < PINS; i++) begin
      count += (value[i] !== last[i]);
    end
    return count;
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

  function automatic real per_thousand(longint part, longint whole);
    return whole > 0 ? 1000.0 * real'(part) / real'(whole) : 0.0;
  endfunction

  // Add up over the macros, or over one group
  function automatic longint total(ref longint counts [LIMIT], input int group = -1);
    longint sum;
    sum = 0;
    for (int i = 0; i < macros && i < LIMIT; i++) begin
      if (group < 0 || groups[i] == group) begin
        sum += counts[i];
      end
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

  // Print the input moves that carry no access of the macro itself
  function automatic void summarize_idle(int group, int members, bit windowed);
    string what;
    longint moved;
    what = group == BUFFER ? "prefetch buffer macros, pins moved for the other way's access alone"
                           : "footprint table macros, pins moved without an access of the macro";
    moved = total(idle_toggles, group);
    $display("macro clock: %s: %0d cycles, %0d toggles (%0d of write data), %0.1f toggles per 1,000 cycles over the %0d macros",
             what, total(idle_cycles, group), moved, total(idle_data_toggles, group), per_thousand(moved, cycles[0]), members);
    if (windowed) begin
      $display("macro clock: %s: %0.1f toggles per 1,000 cycles in the workload window",
               what, per_thousand(total(window_idle_toggles, group), window_cycles[0]));
    end
    $display("macro clock: %s macros, pins moved with an access of the macro: %0.1f toggles per 1,000 cycles",
             group == BUFFER ? "prefetch buffer" : "footprint table", per_thousand(total(access_toggles, group), cycles[0]));
  endfunction

  // Print the enable rule's counts and judge them
  function automatic bit summarize_enable(string test, int expected);
    bit failed;
    failed = 0;
    $display("macro clock: enable rule on %0d ways over %0d bank and table cycles, %0d mismatches", enable_ways,
             enable_cycles, enable_mismatches);
    $display("macro clock: enable rule saw %0d lookups, %0d install reads, %0d writes to way 0 and %0d to way 1 in the banks",
             lookups, install_reads, install_writes[0], install_writes[1]);
    $display("macro clock: enable rule saw %0d footprint reads and %0d footprint writes", table_reads, table_writes);
    $display("macro clock: enable rule saw MBIST %0d reads and %0d writes in the banks, %0d reads and %0d writes in the table",
             buffer_mbist_reads, buffer_mbist_writes, table_mbist_reads, table_mbist_writes);
    if (enable_ways != expected) begin
      $display("macro clock: enable rule on %0d ways, %0d expected", enable_ways, expected);
      failed = 1;
    end
    if (enable_mismatches != 0) begin
      failed = 1;
    end
    if (buffer_mbist_writes == 0 || table_mbist_writes == 0) begin
      $display("macro clock: enable rule saw no MBIST clear");
      failed = 1;
    end
    if (test == "workload" && (lookups == 0 || install_reads == 0 || install_writes[0] == 0 || install_writes[1] == 0
                               || table_reads == 0 || table_writes == 0)) begin
      $display("macro clock: the workload left a kind of access unexercised");
      failed = 1;
    end
    if (test == "mbist" && (buffer_mbist_reads == 0 || table_mbist_reads == 0)) begin
      $display("macro clock: the march read no macro");
      failed = 1;
    end
    return failed;
  endfunction

  // Print the group figures and the verdict once every macro has reported
  function automatic void summarize();
    string test;
    int expected;
    int expected_ways;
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
    if (!$value$plusargs("enable_ways=%d", expected_ways)) begin
      expected_ways = 0;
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
    summarize_idle(BUFFER, members[BUFFER], windowed);
    summarize_idle(FOOTPRINT, members[FOOTPRINT], windowed);
    $display("macro clock: %0d clock mismatches (%0d in MBIST, %0d in core reset), %0d bank input changes without a bank access (%0d in MBIST, %0d in core reset)",
             bad_clock, mbist_mismatches, reset_mismatches, bad_input, mbist_changes, reset_changes);
    $display("macro clock: %0d bank write data changes in cycles without a bank write (%0d in MBIST, %0d in core reset)",
             bad_data, mbist_data_changes, reset_data_changes);

    // Give the verdict
    failed = bad_clock != 0 || bad_input != 0 || bad_data != 0 || test_cycles > allowed || macros > LIMIT || total(cycles) == 0;
    if (unpaired != 0) begin
      $display("macro clock: %0d prefetch buffer macros without a bank", unpaired);
      failed = 1;
    end
    for (int i = 0; i < macros && i < LIMIT; i++) begin
      if (groups[i] == BUFFER && banks[i] >= 0 && partner(i) < 0) begin
        $display("macro clock: bank %0d way %0d has no other way", banks[i], ways[i]);
        failed = 1;
      end
    end
    if (expected_ways > 0) begin
      failed |= summarize_enable(test, expected_ways);
    end else begin
      $display("macro clock: enable rule not checked on this design");
    end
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
  bit compared;
  logic ce;
  logic we;
  bit in_window;
  bit in_mbist;
  bit in_test;
  bit test_before;
  bit [3:0] reset_history;
  logic [PINS-1:0] inputs;
  logic [PINS-1:0] inputs_before;
  logic [PINS-1:0] previous;
  bit control_moved;
  bit data_moved;
  int control_toggles;
  int data_toggles;
  int rises;
  int unknown;
  longint cycle_count;
  time edge_time;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 17);
    index = enrol(GROUP, name);
    judging = 0;
    sampled = 0;
    compared = 0;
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
    edge_time = $time;
    ce = ce_in;
    we = we_in;
    sampled_ce[index] = ce_in;
    sampled_we[index] = we_in;
    inputs = PINS'({we_in, addr_in, wd_in});
    reset_history = {reset_history[2:0], btbp_tb.rst_n !== 1'b1};
    in_mbist = btbp_tb.mbist_en === 1'b1;
    in_window = btbp_tb.window_start >= 0 && btbp_tb.cycle + 1 >= btbp_tb.window_start
                && btbp_tb.cycle + 1 < btbp_tb.window_end;

    // Leave out cycles in test mode
    // Test mode and scan_en open every clock gate through its test enable, so
    // the macros are clocked in every such cycle by design. The input rule is
    // also left out in the cycle after one, as the input registers were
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

    // Find the pins that moved since the last edge
    compared = sampled;
    previous = inputs_before;
    control_moved = inputs[WIDTH+8:WIDTH] !== previous[WIDTH+8:WIDTH];
    data_moved = inputs[WIDTH-1:0] !== previous[WIDTH-1:0];
    control_toggles = control_moved ? toggled(PINS'(inputs[WIDTH+8:WIDTH]), PINS'(previous[WIDTH+8:WIDTH])) : 0;
    data_toggles = data_moved ? toggled(PINS'(inputs[WIDTH-1:0]), PINS'(previous[WIDTH-1:0])) : 0;
    inputs_before = inputs;
    sampled = 1'b1;
  end

  // Judge each cycle 1 ps after the core clock's falling edge
  // A cycle runs between two falling edges and holds one rising edge of the
  // core clock, where the macro must get exactly one edge if ce_in is high.
  // By then every monitor has sampled the edge, so the bank's other way can
  // be looked up.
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
      if (compared && !test_before) begin
        judge_inputs();
      end
      if (index == 0 && cycle_count % 2000 == 0) begin
        $display("macro clock: %0d cycles judged, %0d macros, %0d clock mismatches, %0d bank input changes without a bank access%s",
                 cycle_count, macros, total(mismatches), total(changes) + total(data_changes),
                 enable_ways > 0 ? $sformatf(", %0d enable mismatches", enable_mismatches) : "");
      end
    end
    rises = 0;
    unknown = 0;
  end

  // Judge the pins that moved at this edge
  // A prefetch buffer way shares address, write enable and write data with
  // the other way of its bank, so they may move for an access of either way
  // and write data for a write of either. A footprint table way's pins
  // follow the request slots, so their moves are only counted.
  task automatic judge_inputs();
    bit own;
    bit own_write;
    bit bank_access;
    bit bank_write;
    int other;
    own = ce === 1'b1;
    own_write = own && we === 1'b1;
    other = partner(index);
    bank_access = own || (other >= 0 && sampled_ce[other] === 1'b1);
    bank_write = own_write || (other >= 0 && sampled_ce[other] === 1'b1 && sampled_we[other] === 1'b1);
    if (own) begin
      access_toggles[index] += control_toggles + data_toggles;
    end else if (control_moved || data_moved) begin
      idle_cycles[index]++;
      idle_toggles[index] += control_toggles + data_toggles;
      idle_data_toggles[index] += data_toggles;
      if (in_window) begin
        window_idle_toggles[index] += control_toggles + data_toggles;
      end
    end
    if (GROUP != BUFFER) begin
      return;
    end
    if (control_moved && !bank_access) begin
      changes[index]++;
      mbist_changes += in_mbist;
      reset_changes += (reset_history != 0);
      if (shown_input < SHOWN) begin
        shown_input++;
        $display("macro clock: input change without a bank access at edge %0d (%0t ps), %s, ce_in %b, other way's ce_in %b, we_in %b to %b, addr_in %h to %h%s%s",
                 btbp_tb.cycle, edge_time, name, ce, other >= 0 ? sampled_ce[other] : 1'bx, previous[WIDTH+8],
                 inputs[WIDTH+8], previous[WIDTH+7:WIDTH], inputs[WIDTH+7:WIDTH],
                 reset_history != 0 ? ", in core reset" : "", in_mbist ? ", in MBIST" : "");
      end
    end
    if (data_moved && !bank_write) begin
      data_changes[index]++;
      mbist_data_changes += in_mbist;
      reset_data_changes += (reset_history != 0);
      if (shown_data < SHOWN) begin
        shown_data++;
        $display("macro clock: write data change without a bank write at edge %0d (%0t ps), %s, ce_in %b, we_in %b, other way's ce_in %b%s%s",
                 btbp_tb.cycle, edge_time, name, ce, we, other >= 0 ? sampled_ce[other] : 1'bx,
                 reset_history != 0 ? ", in core reset" : "", in_mbist ? ", in MBIST" : "");
      end
    end
  endtask

  // Report this macro, and the whole check after the last one
  final begin
    $display("macro clock: %s: %0d cycles, %0d accesses, duty %0.1f%%%s, %0d in MBIST, %0d in core reset, %0d clock edges, %0d mismatches, %0d input changes without a bank access, %0d toggles in %0d cycles without an own access",
             name, cycles[index], accesses[index], percent(accesses[index], cycles[index]),
             window_cycles[index] > 0 ? $sformatf(" (%0.1f%% in the window)", percent(window_accesses[index],
             window_cycles[index])) : "", mbist_accesses[index], reset_accesses[index], edges[index], mismatches[index],
             changes[index] + data_changes[index], idle_toggles[index], idle_cycles[index]);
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
