--- a/rtl/pds_clocks.sv
+++ b/rtl/pds_clocks.sv
@@ -9,6 +9,7 @@
   input  logic test_mode,
   input  logic scan_en,
   output logic core_reset_n,
+  output logic status_reset_n,
   output logic axi_clk,
   output logic axi_reset_n,
   output logic axi_tick,
@@ -29,9 +30,12 @@
     .rst_n     (core_reset_n)
   );
 
-  // Take the core reset at core edges for the divider. The divider drives
-  // the enable of the AXI clock gate, so an asynchronous clear could cut a
-  // runt pulse on axi_aclk, and it is cleared synchronously instead.
+  // Take the core reset at core edges for the divider and for the registers
+  // that an AXI read takes from the core. The divider drives the enable of
+  // the AXI clock gate, so an asynchronous clear could cut a runt pulse on
+  // axi_aclk, and it is cleared synchronously instead. A read captured
+  // while axi_aclk still runs after the fall must see those registers
+  // change only just after a core edge, so their clear follows one too.
   always_ff @(posedge core_clk) begin
     core_reset_taken <= {core_reset_taken[0], core_rst_n};
   end
@@ -43,6 +47,8 @@
     .X  (divider_reset_n)
   );
 
+  assign status_reset_n = divider_reset_n;
+
   // Divide core_clk by 2
   always_ff @(posedge core_clk) begin
     if (!divider_reset_n) begin
--- a/rtl/pds_ras_in.sv
+++ b/rtl/pds_ras_in.sv
@@ -3,6 +3,7 @@
 module pds_ras_in (
   input  logic             core_clk,
   input  logic             core_rst_n,
+  input  logic             status_rst_n,
   input  logic             test_en,
   input  logic [63:0]      ras_data,
   input  logic             ras_valid,
@@ -41,17 +42,21 @@
   end
 
   // Track the fill bank
+  always_ff @(posedge core_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
+      fill_complete <= 1'b0;
+    end else if (swap) begin
+      fill_complete <= 1'b0;
+    end else if (accept & last_beat) begin
+      fill_complete <= 1'b1;
+    end
+  end
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      fill_complete <= 1'b0;
       fill_last <= 1'b0;
       ras_ready <= 1'b0;
     end else begin
-      if (swap) begin
-        fill_complete <= 1'b0;
-      end else if (accept & last_beat) begin
-        fill_complete <= 1'b1;
-      end
       if (accept & beat_zero) begin
         fill_last <= ras_last;
       end
--- a/rtl/pds_sequencer.sv
+++ b/rtl/pds_sequencer.sv
@@ -3,6 +3,7 @@
 module pds_sequencer (
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        status_rst_n,
   input  logic        trigger,
   input  logic [5:0]  trigger_line,
   input  logic        trigger_outside,
@@ -145,16 +146,20 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       ln_swap <= 1'b0;
-      exposing <= 1'b0;
-      final_stripe <= 1'b0;
     end else begin
       ln_swap <= swap_now;
-      if (swap_now) begin
-        exposing <= 1'b1;
-        final_stripe <= fill_last;
-      end else if (last_pass_end) begin
-        exposing <= 1'b0;
-      end
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
+      exposing <= 1'b0;
+      final_stripe <= 1'b0;
+    end else if (swap_now) begin
+      exposing <= 1'b1;
+      final_stripe <= fill_last;
+    end else if (last_pass_end) begin
+      exposing <= 1'b0;
     end
   end
 
@@ -185,8 +190,8 @@
   // Sticky flags
   assign events = {late, frame_error, |st_underrun, trigger & overrun, skipped, staging_error};
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
       status_flags <= '0;
     end else begin
       status_flags <= events | (status_flags & ~status_clear);
@@ -194,8 +199,8 @@
   end
 
   // Count the lines written
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
       line_count <= '0;
     end else if (written) begin
       line_count <= line_count + 16'd1;
--- a/rtl/pds_top.sv
+++ b/rtl/pds_top.sv
@@ -48,6 +48,7 @@
 
   // Clocks and resets
   logic core_reset_n;
+  logic status_reset_n;
   logic axi_clk;
   logic axi_reset_n;
   logic axi_tick;
@@ -140,6 +141,7 @@
     .test_mode     (test_mode),
     .scan_en       (scan_en),
     .core_reset_n  (core_reset_n),
+    .status_reset_n (status_reset_n),
     .axi_clk       (axi_clk),
     .axi_reset_n   (axi_reset_n),
     .axi_tick      (axi_tick),
@@ -152,6 +154,7 @@
   pds_ras_in u_ras_in (
     .core_clk      (core_clk),
     .core_rst_n    (core_reset_n),
+    .status_rst_n  (status_reset_n),
     .test_en       (scan_en),
     .ras_data      (ras_data),
     .ras_valid     (ras_valid),
@@ -198,6 +201,7 @@
   pds_tracker u_tracker (
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
+    .status_rst_n     (status_reset_n),
     .toggle           (toggle),
     .held_sample      (held_sample),
     .held_forward     (held_forward),
@@ -229,6 +233,7 @@
   pds_sequencer u_sequencer (
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
+    .status_rst_n     (status_reset_n),
     .trigger          (trigger),
     .trigger_line     (trigger_line),
     .trigger_outside  (trigger_outside),
--- a/rtl/pds_tracker.sv
+++ b/rtl/pds_tracker.sv
@@ -5,6 +5,7 @@
 (
   input  logic             core_clk,
   input  logic             core_rst_n,
+  input  logic             status_rst_n,
   input  logic             toggle,
   input  logic [31:0]      held_sample,
   input  logic             held_forward,
@@ -331,11 +332,33 @@
   assign expected_sum = expected + 7'(step);
   assign advanced_sum = expected + 7'd1;
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
       pass <= '0;
       expected <= '0;
       armed <= 1'b0;
+    end else if (evaluated) begin
+      if (expected_sum[6]) begin
+        pass <= pass + 2'd1;
+        expected <= '0;
+        armed <= 1'b0;
+      end else begin
+        expected <= expected_sum;
+        armed <= 1'b1;
+      end
+    end else if (ended) begin
+      if (advanced_sum[6]) begin
+        pass <= pass + 2'd1;
+        expected <= '0;
+        armed <= 1'b0;
+      end else begin
+        expected <= advanced_sum;
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       last_pass_end <= 1'b0;
       base_line <= '0;
       base_pass <= '0;
@@ -352,25 +375,10 @@
         base_line <= expected_sum;
         base_pass <= pass;
         advanced <= 1'b0;
-        if (expected_sum[6]) begin
-          pass <= pass + 2'd1;
-          expected <= '0;
-          armed <= 1'b0;
-          last_pass_end <= pass == 2'd3;
-        end else begin
-          expected <= expected_sum;
-          armed <= 1'b1;
-        end
+        last_pass_end <= expected_sum[6] & (pass == 2'd3);
       end else if (ended) begin
         advanced <= 1'b1;
-        if (advanced_sum[6]) begin
-          pass <= pass + 2'd1;
-          expected <= '0;
-          armed <= 1'b0;
-          last_pass_end <= pass == 2'd3;
-        end else begin
-          expected <= advanced_sum;
-        end
+        last_pass_end <= advanced_sum[6] & (pass == 2'd3);
       end
     end
   end
