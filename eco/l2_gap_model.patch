diff -ruN a/model/btbp_model.sv b/model/btbp_model.sv
--- a/model/btbp_model.sv
+++ b/model/btbp_model.sv
@@ -697,10 +697,128 @@
 
   endclass
 
+  class btbp_l2_gap_model;
+
+    // The gap in force lies between low and high. A write moves it to its
+    // value at an edge the bench knows only within a window, because the
+    // register port crosses clock domains.
+    longint low;
+    longint high;
+    bit writing;
+    bit write_certain;
+    longint write_value;
+    longint write_first;
+    longint write_last;
+    longint last_transfer;
+
+    function new();
+      writing = 0;
+      reset();
+    endfunction
+
+    // A write open across the reset may land on either side of it.
+    function void reset();
+      low = 0;
+      high = 0;
+      last_transfer = -1;
+      if (writing) begin
+        write_certain = 0;
+      end
+    endfunction
+
+    function void write_begin(longint value, longint first_edge);
+      step(first_edge);
+      writing = 1;
+      write_certain = 1;
+      write_value = value;
+      write_first = first_edge;
+      write_last = -1;
+    endfunction
+
+    // The last edge at which the old value can still be in force. A write
+    // ended by a configuration reset may not have been performed.
+    function void write_end(longint last_edge, bit acknowledged);
+      if (!writing) begin
+        return;
+      end
+      write_last = last_edge;
+      if (!acknowledged) begin
+        write_certain = 0;
+      end
+    endfunction
+
+    // Settle a write that is over by this edge.
+    function void step(longint edge_number);
+      if (writing && write_last >= 0 && edge_number > write_last) begin
+        if (write_certain) begin
+          low = write_value;
+          high = write_value;
+        end
+        else begin
+          low = (write_value < low) ? write_value : low;
+          high = (write_value > high) ? write_value : high;
+        end
+        writing = 0;
+      end
+    endfunction
+
+    function longint least(longint edge_number);
+      step(edge_number);
+      if (writing && edge_number >= write_first && write_value < low) begin
+        return write_value;
+      end
+      return low;
+    endfunction
+
+    function longint most(longint edge_number);
+      step(edge_number);
+      if (writing && edge_number >= write_first && write_value > high) begin
+        return write_value;
+      end
+      return high;
+    endfunction
+
+    function bit known(longint edge_number);
+      return least(edge_number) == most(edge_number);
+    endfunction
+
+    // A line may be loaded into the request flops at this edge. A load in
+    // the edge of a transfer needs a gap of 0.
+    function bit load_allowed(longint edge_number);
+      return last_transfer < 0 || edge_number - last_transfer >= least(edge_number);
+    endfunction
+
+    // With lines waiting and the gap known, the load at this edge is due.
+    function bit load_due(longint edge_number, bit offered, bit ready);
+      if (offered) begin
+        return ready && least(edge_number) == 0;
+      end
+      return last_transfer < 0 || edge_number - last_transfer >= least(edge_number);
+    endfunction
+
+    function void transfer(longint edge_number);
+      last_transfer = edge_number;
+    endfunction
+
+    // Edge of the next load after a transfer with a line waiting, when the
+    // gap changes from one value to another at the write edge.
+    static function longint offer_edge(longint transfer_edge, longint write_edge, longint old_gap,
+                                       longint new_gap);
+      longint edge_number;
+      edge_number = transfer_edge;
+      while (edge_number - transfer_edge < ((edge_number < write_edge) ? old_gap : new_gap)) begin
+        edge_number++;
+      end
+      return edge_number;
+    endfunction
+
+  endclass
+
   class btbp_model;
 
     btbp_buffer_model buffer;
     btbp_footprint_model footprint;
+    btbp_l2_gap_model l2_gap;
     bit install_en;
     int unsigned fill_lines;
     int unsigned misaligned;
@@ -708,12 +826,14 @@
     function new();
       buffer = new();
       footprint = new();
+      l2_gap = new();
       reset();
     endfunction
 
     function void reset();
       buffer.reset();
       footprint.reset();
+      l2_gap.reset();
       install_en = 1;
       fill_lines = 0;
       misaligned = 0;
