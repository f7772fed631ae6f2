diff -ru a/rtl/btbp.sv b/rtl/btbp.sv
--- a/rtl/btbp.sv
+++ b/rtl/btbp.sv
@@ -64,6 +64,7 @@
   logic replay_en;
   logic [7:0] wait_limit;
   logic [5:0] replay_min;
+  logic [3:0] l2_gap;
 
   logic arrays_busy;
   logic clear_done;
@@ -176,6 +177,7 @@
     .footprint_en       (footprint_en),
     .replay_en          (replay_en),
     .replay_min         (replay_min),
+    .l2_gap             (l2_gap),
     .fetched_valid      (fetched_valid),
     .fetched_addr       (fetched_addr),
     .l2_req_valid       (l2_req_valid),
@@ -239,6 +241,7 @@
     .replay_en     (replay_en),
     .wait_limit    (wait_limit),
     .replay_min    (replay_min),
+    .l2_gap        (l2_gap),
     .event_count   (event_count),
     .misaligned    (event_misaligned),
     .clear_done    (clear_done),
diff -ru a/rtl/btbp_footprint.sv b/rtl/btbp_footprint.sv
--- a/rtl/btbp_footprint.sv
+++ b/rtl/btbp_footprint.sv
@@ -8,6 +8,7 @@
   input  logic                 footprint_en,
   input  logic                 replay_en,
   input  logic [5:0]           replay_min,
+  input  logic [3:0]           l2_gap,
   input  logic                 fetched_valid,
   input  logic [41:0]          fetched_addr,
   output logic                 l2_req_valid,
@@ -124,6 +125,7 @@
     .l2_req_valid(l2_req_valid),
     .l2_req_addr(l2_req_addr),
     .l2_req_ready(l2_req_ready),
+    .l2_gap(l2_gap),
     .event_l2_request(event_l2_request)
   );
 
diff -ru a/rtl/btbp_l2_queue.sv b/rtl/btbp_l2_queue.sv
--- a/rtl/btbp_l2_queue.sv
+++ b/rtl/btbp_l2_queue.sv
@@ -12,6 +12,7 @@
   output logic               l2_req_valid,
   output logic [41:0]        l2_req_addr,
   input  logic               l2_req_ready,
+  input  logic [3:0]         l2_gap,
   output logic               event_l2_request
 );
 
@@ -23,6 +24,8 @@
   logic [4:0]  waiting;
   logic        load;
   logic        transfer;
+  logic [3:0]  since_valid;
+  logic        gap_open;
 
   // The ring keeps every accepted line until it is overwritten, so it also
   // serves as the history of the last 16 accepted lines for the filter.
@@ -53,9 +56,30 @@
   // register too, so at most 16 lines wait.
   assign full = waiting == 5'd16 || (waiting == 5'd15 && l2_req_valid);
 
+  // Request spacing
+  // since_valid counts the cycles since l2_req_valid was last high, which is
+  // the cycle of the last transfer whenever the output register is empty. It
+  // counts from l2_req_valid rather than from the transfer, so that
+  // l2_req_ready reaches no new flop. With a gap set, no line is loaded while
+  // the output register is full, because a transfer in that cycle would
+  // start the gap.
+  always_ff @(posedge clk) begin
+    if (logic_rst) begin
+      since_valid <= 4'd15;
+    end else if (l2_req_valid) begin
+      since_valid <= 4'd1;
+    end else if (since_valid != 4'd15) begin
+      since_valid <= since_valid + 4'd1;
+    end
+  end
+
+  // The spacing condition is decoded from flops alone and joins load beside
+  // waiting, so the path from l2_req_ready is as short as without spacing.
+  assign gap_open = l2_req_valid ? l2_gap == 4'd0 : since_valid >= l2_gap;
+
   // head logic, the only place that sees l2_req_ready
   assign transfer = l2_req_valid & l2_req_ready;
-  assign load = waiting != 5'd0 && (!l2_req_valid || l2_req_ready);
+  assign load = waiting != 5'd0 && gap_open && (!l2_req_valid || l2_req_ready);
 
   always_ff @(posedge clk) begin
     if (logic_rst) begin
diff -ru a/rtl/btbp_register_block.sv b/rtl/btbp_register_block.sv
--- a/rtl/btbp_register_block.sv
+++ b/rtl/btbp_register_block.sv
@@ -17,6 +17,7 @@
   output logic                replay_en,
   output logic [7:0]          wait_limit,
   output logic [5:0]          replay_min,
+  output logic [3:0]          l2_gap,
   input  logic [4*btbp_pkg::EVENTS-1:0] event_count,
   input  logic                misaligned,
   input  logic                clear_done,
@@ -90,6 +91,7 @@
     .replay_en(replay_en),
     .wait_limit(wait_limit),
     .replay_min(replay_min),
+    .l2_gap(l2_gap),
     .event_count(event_count),
     .misaligned(misaligned),
     .clear_done(clear_done),
diff -ru a/rtl/btbp_registers.sv b/rtl/btbp_registers.sv
--- a/rtl/btbp_registers.sv
+++ b/rtl/btbp_registers.sv
@@ -14,6 +14,7 @@
   output logic                  replay_en,
   output logic [7:0]            wait_limit,
   output logic [5:0]            replay_min,
+  output logic [3:0]            l2_gap,
   input  logic [4*btbp_pkg::EVENTS-1:0]   event_count,
   input  logic                  misaligned,
   input  logic                  clear_done,
@@ -28,6 +29,7 @@
   localparam logic [9:0] WORD_INSTALL_WAIT = 10'h002;
   localparam logic [9:0] WORD_REPLAY_MIN = 10'h003;
   localparam logic [9:0] WORD_STATUS = 10'h004;
+  localparam logic [9:0] WORD_L2_GAP = 10'h005;
   localparam logic [9:0] WORD_COUNTER = 10'h010;
 
   logic access;
@@ -59,6 +61,7 @@
       control <= 3'b111;
       wait_limit <= 8'd8;
       replay_min <= 6'd1;
+      l2_gap <= 4'd0;
     end else if (write) begin
       if (word == WORD_CONTROL) begin
         control <= access_wdata[2:0];
@@ -69,6 +72,9 @@
       if (word == WORD_REPLAY_MIN) begin
         replay_min <= access_wdata[5:0];
       end
+      if (word == WORD_L2_GAP) begin
+        l2_gap <= access_wdata[3:0];
+      end
     end
   end
 
@@ -112,6 +118,7 @@
       WORD_INSTALL_WAIT: selected = {24'd0, wait_limit};
       WORD_REPLAY_MIN: selected = {26'd0, replay_min};
       WORD_STATUS: selected = {23'd0, fail_macro, mbist_fail, mbist_done, clear_done, misaligned_sticky};
+      WORD_L2_GAP: selected = {28'd0, l2_gap};
       default: begin
         for (int i = 0; i < btbp_pkg::EVENTS; i++) begin
           if (word == WORD_COUNTER + 10'(i)) begin
