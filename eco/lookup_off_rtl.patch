diff -ruN a/rtl/btbp.sv b/rtl/btbp.sv
--- a/rtl/btbp.sv
+++ b/rtl/btbp.sv
@@ -65,6 +65,7 @@
   logic [7:0] wait_limit;
   logic [5:0] replay_min;
   logic [3:0] l2_gap;
+  logic lookup_off;
 
   logic arrays_busy;
   logic clear_done;
@@ -161,6 +162,7 @@
     .issue1              (issue1),
     .bank_release        (bank_release),
     .wait_limit          (wait_limit),
+    .lookup_off          (lookup_off),
     .mbist_cmd           (mbist_cmd),
     .mbist_fail          (buffer_fail),
     .event_lookup        (event_lookup),
@@ -245,6 +247,7 @@
     .wait_limit    (wait_limit),
     .replay_min    (replay_min),
     .l2_gap        (l2_gap),
+    .lookup_off    (lookup_off),
     .event_count   (event_count),
     .misaligned    (event_misaligned),
     .clear_done    (clear_done),
diff -ruN a/rtl/btbp_buffer.sv b/rtl/btbp_buffer.sv
--- a/rtl/btbp_buffer.sv
+++ b/rtl/btbp_buffer.sv
@@ -25,6 +25,7 @@
   input  install_t    issue1,
   output logic [7:0]  bank_release,
   input  logic [7:0]  wait_limit,
+  input  logic        lookup_off,
   input  mbist_cmd_t  mbist_cmd,
   output logic [15:0] mbist_fail,
   output logic        event_lookup,
@@ -49,6 +50,7 @@
     .clk              (clk),
     .port_rst         (port_rst),
     .arrays_busy      (arrays_busy),
+    .lookup_off       (lookup_off),
     .lkp_valid        (lkp_valid),
     .lkp_addr         (lkp_addr),
     .claim            (claim),
diff -ruN a/rtl/btbp_lookup.sv b/rtl/btbp_lookup.sv
--- a/rtl/btbp_lookup.sv
+++ b/rtl/btbp_lookup.sv
@@ -6,6 +6,7 @@
   input  logic                clk,
   input  logic                port_rst,
   input  logic                arrays_busy,
+  input  logic                lookup_off,
   input  logic                lkp_valid,
   input  logic [42:0]         lkp_addr,
   output logic [7:0]          claim,
@@ -31,6 +32,8 @@
 
   logic        any_hit;
   payload_t    any_payload;
+  logic        array_hit;
+  logic        response_off;
 
   // capture at the west edge
   always_ff @(posedge clk) begin
@@ -99,12 +102,19 @@
     end
   end
 
+  // mask the response while LOOKUP_OFF is set
+  // The hit register keeps the arrays' hit for the hit counter, which goes on
+  // counting what the arrays found, and the output takes it with the copy of
+  // LOOKUP_OFF that the payload was loaded under.
   always_ff @(posedge clk) begin
-    lkp_rsp_hit <= any_hit;
-    lkp_rsp_payload <= any_payload;
+    array_hit <= any_hit;
+    lkp_rsp_payload <= lookup_off ? '0 : any_payload;
+    response_off <= lookup_off;
   end
 
+  assign lkp_rsp_hit = array_hit && !response_off;
+
   assign event_lookup = lkp_rsp_valid;
-  assign event_lookup_hit = lkp_rsp_valid & lkp_rsp_hit;
+  assign event_lookup_hit = lkp_rsp_valid & array_hit;
 
 endmodule
diff -ruN a/rtl/btbp_register_block.sv b/rtl/btbp_register_block.sv
--- a/rtl/btbp_register_block.sv
+++ b/rtl/btbp_register_block.sv
@@ -19,6 +19,7 @@
   output logic [7:0]          wait_limit,
   output logic [5:0]          replay_min,
   output logic [3:0]          l2_gap,
+  output logic                lookup_off,
   input  logic [4*btbp_pkg::EVENTS-1:0] event_count,
   input  logic                misaligned,
   input  logic                clear_done,
@@ -94,6 +95,7 @@
     .wait_limit(wait_limit),
     .replay_min(replay_min),
     .l2_gap(l2_gap),
+    .lookup_off(lookup_off),
     .event_count(event_count),
     .misaligned(misaligned),
     .clear_done(clear_done),
diff -ruN a/rtl/btbp_registers.sv b/rtl/btbp_registers.sv
--- a/rtl/btbp_registers.sv
+++ b/rtl/btbp_registers.sv
@@ -16,6 +16,7 @@
   output logic [7:0]            wait_limit,
   output logic [5:0]            replay_min,
   output logic [3:0]            l2_gap,
+  output logic                  lookup_off,
   input  logic [4*btbp_pkg::EVENTS-1:0]   event_count,
   input  logic                  misaligned,
   input  logic                  clear_done,
@@ -31,6 +32,7 @@
   localparam logic [9:0] WORD_REPLAY_MIN = 10'h003;
   localparam logic [9:0] WORD_STATUS = 10'h004;
   localparam logic [9:0] WORD_L2_GAP = 10'h005;
+  localparam logic [9:0] WORD_LOOKUP_OFF = 10'h008;
   localparam logic [9:0] WORD_COUNTER = 10'h010;
 
   logic access;
@@ -68,6 +70,7 @@
       wait_limit <= 8'd8;
       replay_min <= 6'd1;
       l2_gap <= 4'd0;
+      lookup_off <= 1'b0;
     end else if (write) begin
       if (word == WORD_CONTROL) begin
         control <= access_wdata[2:0];
@@ -81,6 +84,9 @@
       if (word == WORD_L2_GAP) begin
         l2_gap <= access_wdata[3:0];
       end
+      if (word == WORD_LOOKUP_OFF) begin
+        lookup_off <= access_wdata[0];
+      end
     end
   end
 
@@ -167,6 +173,7 @@
       WORD_REPLAY_MIN: selected = {26'd0, replay_min};
       WORD_STATUS: selected = {23'd0, fail_macro, mbist_fail, mbist_done, clear_done, misaligned_sticky};
       WORD_L2_GAP: selected = {28'd0, l2_gap};
+      WORD_LOOKUP_OFF: selected = {31'd0, lookup_off};
       default: begin
         for (int i = 0; i < btbp_pkg::EVENTS; i++) begin
           if (word == WORD_COUNTER + 10'(i)) begin
