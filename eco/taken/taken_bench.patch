diff -ruN a/tb/pds_tb.sv b/tb/pds_tb.sv
--- a/tb/pds_tb.sv
+++ b/tb/pds_tb.sv
@@ -26,13 +26,15 @@
   localparam int DELAY_LIMIT = 79;
   localparam longint LINE_SIXTEENTHS = 4096;
   localparam int RELEASE_CYCLES = 4;
+  localparam int CORE_RESET_EARLY_EDGE = 2;
+  localparam int CORE_RESET_LATE_EDGE = 3;
   localparam int AXI_STOP_EDGES = 4;
   localparam int AXI_CLEAR_EDGES = 3;
   localparam int AXI_TIMEOUT = 64;
   localparam int MAX_ERRORS = 10;
 
   // The release's own cases, written by its patched generator
-  localparam string CASE_FOLDER = "build/pds_top_r15/src/tests/cases/";
+  localparam string CASE_FOLDER = "build/pds_top_r17/src/tests/cases/";
 
   // In scan capture the core clock starts only after the resets have
   // been applied and released from their pins
@@ -729,6 +731,10 @@
   int          core_edges_since_release = 0;
   bit          ready_seen = 1'b1;
 
+  // Core reset as the core takes it
+  real         core_reset_fall = -1.0;
+  bit          core_in_reset = 1'b0;
+
   // The next expected line as this bench derives it from its own samples
   bit          head_ready = 1'b0;
   longint      head_a;
@@ -1050,15 +1056,68 @@
     return total;
   endfunction
 
+  always @(negedge core_rst_n) begin
+    core_reset_fall = $realtime;
+  end
+
+  // Rising core_clk edges after the fall of core_rst_n up to now. An edge
+  // at the instant of the fall is not after it.
+  function automatic int edges_after_core_fall();
+    return int'($floor($realtime / period + 0.001)) - int'($floor(core_reset_fall / period + 0.001));
+  endfunction
+
+  // Judge whether the core reset has acted. It must act just after the
+  // second or third rising edge after the fall, so the core runs on before
+  // the second edge and is cleared from the third. At the second edge the
+  // outputs tell which, because the reset clears blk_valid, blk_delay and
+  // ras_ready together. In test_mode the reset acts at the fall.
+  task automatic judge_core_reset();
+    int edges;
+    if (core_rst_n) begin
+      core_in_reset = 1'b0;
+      return;
+    end
+    if (core_in_reset) begin
+      return;
+    end
+    edges = edges_after_core_fall();
+    if (test_mode || edges >= CORE_RESET_LATE_EDGE
+        || (edges == CORE_RESET_EARLY_EDGE && !blk_valid && blk_delay == 0 && !ras_ready)) begin
+      core_in_reset = 1'b1;
+      if (checking && !test_mode) begin
+        $display("  core reset judged to act at the core edge %0d after core_rst_n fell", edges);
+      end
+    end
+  endtask
+
+  function automatic string since_core_fall();
+    if (edges_after_core_fall() == 0) begin
+      return "in the core cycle in which core_rst_n fell";
+    end
+    return $sformatf("at the core edge %0d after core_rst_n fell", edges_after_core_fall());
+  endfunction
+
+  // Note for a check that fails while core_rst_n is low but the core must
+  // still run
+  function automatic string running_note();
+    if (core_rst_n) begin
+      return "";
+    end
+    if (edges_after_core_fall() >= CORE_RESET_EARLY_EDGE) begin
+      return {", ", since_core_fall(), ", where the reset clears blk_valid, blk_delay and ras_ready together"};
+    end
+    return {", ", since_core_fall(), ", before the reset may act"};
+  endfunction
+
   task automatic check_blanker(longint cycle);
     int column_cycle;
 
-    // In core reset every blanker output is 0, the running line is cut and
-    // lines triggered before the reset never start
-    if (!core_rst_n) begin
+    // Once the core reset acts every blanker output is 0, the running line
+    // is cut and lines triggered before the reset never start
+    if (core_in_reset) begin
       if (blk_valid || blk_delay != 0) begin
-        fail($sformatf("blk_valid %0d, blk_delay %0d in cycle %0d of a core reset", blk_valid,
-                       blk_delay, cycle));
+        fail($sformatf("blk_valid %0d, blk_delay %0d in cycle %0d of a core reset, %s", blk_valid,
+                       blk_delay, cycle, since_core_fall()));
       end
       if (in_line) begin
         in_line = 1'b0;
@@ -1091,8 +1150,8 @@
         void'(expected_lines.pop_front());
         head_ready = 1'b0;
       end else begin
-        fail($sformatf("%s: blk_valid 0 in its first cycle s = %0d (T %0d)",
-                       describe_line(expected_lines[0]), head_s, head_t));
+        fail($sformatf("%s: blk_valid 0 in its first cycle s = %0d (T %0d)%s",
+                       describe_line(expected_lines[0]), head_s, head_t, running_note()));
         void'(expected_lines.pop_front());
         head_ready = 1'b0;
       end
@@ -1101,16 +1160,16 @@
     if (in_line) begin
       column_cycle = int'(cycle - line_first);
       if (blk_delay != current.delay) begin
-        fail($sformatf("%s: blk_delay %0d in cycle %0d, expected %0d", describe_line(current),
-                       blk_delay, cycle, current.delay));
+        fail($sformatf("%s: blk_delay %0d in cycle %0d, expected %0d%s", describe_line(current),
+                       blk_delay, cycle, current.delay, running_note()));
       end
       if (blk_valid) begin
         valid_cycles++;
         check_codes(column_cycle);
       end else begin
         underrun_cycles++;
-        fail($sformatf("%s: no dwell codes in cycle %0d of the line", describe_line(current),
-                       column_cycle));
+        fail($sformatf("%s: no dwell codes in cycle %0d of the line%s", describe_line(current),
+                       column_cycle, running_note()));
       end
       if (column_cycle == LINE_CYCLES - 1) begin
         end_line(cycle);
@@ -1135,9 +1194,9 @@
 
   task automatic check_rasterizer(real drive_cycles);
     window_t window;
-    if (!core_rst_n) begin
+    if (core_in_reset) begin
       if (ras_ready) begin
-        fail("ras_ready is 1 during core reset");
+        fail({"ras_ready is 1 during core reset, ", since_core_fall()});
       end
       fill_beats = 0;
       fill_just_completed = 1'b0;
@@ -1181,7 +1240,7 @@
         fill_beats = 0;
       end
     end else if (core_edges_since_release >= RELEASE_CYCLES && !ras_ready) begin
-      fail($sformatf("ras_ready is 0 with %0d beats in the fill bank", fill_beats));
+      fail($sformatf("ras_ready is 0 with %0d beats in the fill bank%s", fill_beats, running_note()));
     end else if (ras_ready && !ready_seen) begin
       $display("  ras_ready rose at the core edge %0d after core reset", core_edges_since_release);
     end
@@ -1193,6 +1252,7 @@
   endtask
 
   always @(negedge core_clk) begin
+    judge_core_reset();
     if (checking) begin
       check_blanker(longint'($floor($realtime / period)));
       check_rasterizer($realtime / period - 0.5);
@@ -1786,7 +1846,8 @@
   endtask
 
   // Offer one beat from the next edge on, return once it is taken or a core
-  // reset drops it
+  // reset drops it. Between the fall of core_rst_n and the edge at which the
+  // reset acts the beat is still offered, and ras_ready may take it.
   task automatic offer_beat(input logic [63:0] data, input logic sos, input logic last,
                             output bit taken);
     ras_valid = 1'b1;
@@ -1796,7 +1857,7 @@
     taken = 1'b0;
     forever begin
       @(negedge core_clk);
-      if (!core_rst_n) begin
+      if (!core_rst_n && !ras_ready) begin
         break;
       end
       if (ras_ready) begin
