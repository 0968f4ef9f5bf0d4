--- a/rtl/pds_clocks.sv
+++ b/rtl/pds_clocks.sv
@@ -16,7 +16,10 @@
   output logic stage_reset_n
 );
 
-  logic axi_enable;
+  logic       axi_enable;
+  logic [1:0] core_reset_taken;
+  logic       divider_reset_n;
+  logic [1:0] axi_reset_taken;
 
   // Core reset
   pds_reset_sync u_core_reset (
@@ -26,9 +29,23 @@
     .rst_n     (core_reset_n)
   );
 
+  // Take the core reset at core edges for the divider. The divider drives
+  // the enable of the AXI clock gate, so an asynchronous clear could cut a
+  // runt pulse on axi_aclk, and it is cleared synchronously instead.
+  always_ff @(posedge core_clk) begin
+    core_reset_taken <= {core_reset_taken[0], core_rst_n};
+  end
+
+  sg13g2_mux2_2 u_divider_bypass (
+    .A0 (core_reset_taken[1]),
+    .A1 (core_rst_n),
+    .S  (test_mode),
+    .X  (divider_reset_n)
+  );
+
   // Divide core_clk by 2
-  always_ff @(posedge core_clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
+  always_ff @(posedge core_clk) begin
+    if (!divider_reset_n) begin
       axi_enable <= 1'b0;
     end else begin
       axi_enable <= !axi_enable;
@@ -52,12 +69,19 @@
     end
   end
 
-  // AXI reset
-  pds_reset_sync u_axi_reset (
-    .clk       (axi_clk),
-    .rst_n_pin (axi_aresetn),
-    .test_mode (test_mode),
-    .rst_n     (axi_reset_n)
+  // Take the AXI reset at core edges, assertion as well as release. The core
+  // samples the AXI registers at every edge, so their clear must follow a
+  // clock edge like any other change. The AXI clock may be stopped by a core
+  // reset, so the synchronizer runs on core_clk.
+  always_ff @(posedge core_clk) begin
+    axi_reset_taken <= {axi_reset_taken[0], axi_aresetn};
+  end
+
+  sg13g2_mux2_2 u_axi_reset_bypass (
+    .A0 (axi_reset_taken[1]),
+    .A1 (axi_aresetn),
+    .S  (test_mode),
+    .X  (axi_reset_n)
   );
 
   // Stage clock, core_clk in scan test
--- a/rtl/pds_tracker.sv
+++ b/rtl/pds_tracker.sv
@@ -45,11 +45,20 @@
   logic [6:0]                 base_line;
   logic [1:0]                 base_pass;
   logic                       advanced;
-  logic [31:0]                origin_following;
-  logic [31:0]                origin_selected;
-  logic [21:0]                line_offset;
+  logic [31:0]                origin_current;
+  logic [31:0]                origin_next;
+  logic [ENTRIES-1:0]         wrapped;
+  logic [ENTRIES-1:0][21:0]   line_offset;
+  logic [15:0]                window_taken;
+  logic [15:0]                velocity_taken;
+  logic                       track_taken;
   logic [ENTRIES-1:0][31:0]   threshold;
+  logic [15:0]                velocity_used;
+  logic                       track_used;
+  logic [15:0]                velocity_held;
+  logic [ENTRIES-1:0][15:0]   distance_taken;
   logic [ENTRIES-1:0]         behind;
+  logic [ENTRIES-1:0][15:0]   difference_low;
   logic [ENTRIES-1:0]         in_window;
   logic [STAGE_LINES:0]       line_behind;
   logic [STAGE_LINES:0]       line_window;
@@ -75,7 +84,6 @@
   logic                       flight_start;
   logic                       pending;
   logic [ENTRY_BITS-1:0]      flight_entry;
-  logic [15:0]                start_low;
   logic [15:0]                distance;
   logic [15:0]                product_low;
   logic [23:0]                product_high;
@@ -109,39 +117,51 @@
 
   assign sample_arrived = toggle_sync != toggle_seen;
 
-  // Select the origins and the base line's offset
-  assign origin_following = origin[base_pass + 2'd1];
-
+  // Take the registers and each entry's line offset at one edge. Every
+  // value that a sample uses passes through the same two stages, so that a
+  // register write or an AXI reset reaches all of them at the same edge.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      origin_selected <= '0;
+      origin_current <= '0;
+      origin_next <= '0;
+      wrapped <= '0;
       line_offset <= '0;
+      window_taken <= '0;
+      velocity_taken <= '0;
+      track_taken <= 1'b0;
     end else begin
-      origin_selected <= base_line[6] ? origin_following : origin[base_pass];
-      line_offset <= 22'(base_line[5:0]) * 22'(line_pitch);
+      origin_current <= origin[base_pass];
+      origin_next <= origin[base_pass + 2'd1];
+      for (int j = 0; j < ENTRIES; j++) begin
+        wrapped[j] <= (base_line + 7'(j)) >= 7'd64;
+        line_offset[j] <= 22'(6'(base_line + 7'(j))) * 22'(line_pitch);
+      end
+      window_taken <= trigger_window;
+      velocity_taken <= inverse_velocity;
+      track_taken <= track_enable;
     end
   end
 
-  // Form the line starts one entry per cycle. A trigger or a late line
-  // leaves the base alone and sets advanced, because the starts take 8
-  // cycles to settle and the next sample may come sooner.
+  // Form the line starts. A trigger or a late line leaves the base alone and
+  // sets advanced, because the starts take 3 cycles to follow the base and
+  // the next sample may come sooner.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       threshold <= '0;
+      velocity_used <= '0;
+      track_used <= 1'b0;
     end else begin
-      threshold[0] <= origin_selected + 32'(line_offset);
-      for (int j = 1; j < ENTRIES; j++) begin
-        if (base_line == 7'(64 - j)) begin
-          threshold[j] <= origin_following;
-        end else begin
-          threshold[j] <= threshold[j-1] + 32'(line_pitch);
-        end
+      for (int j = 0; j < ENTRIES; j++) begin
+        threshold[j] <= (wrapped[j] ? origin_next : origin_current) + 32'(line_offset[j]);
       end
+      velocity_used <= velocity_taken;
+      track_used <= track_taken;
     end
   end
 
   // Compare the held sample with each line start
   for (genvar j = 0; j < ENTRIES; j++) begin : g_line
+    logic [15:0] start_low;
     logic [17:0] window_offset;
     logic [31:0] difference;
     logic        borrow;
@@ -150,11 +170,13 @@
     // Offset the low half by the window. The low half of S - sample is at
     // most W when sample + W - S reaches 0, or 65536 after a borrow, which
     // is known without waiting for the subtraction.
+    assign start_low = (wrapped[j] ? origin_next[15:0] : origin_current[15:0]) + line_offset[j][15:0];
+
     always_ff @(posedge core_clk or negedge core_rst_n) begin
       if (!core_rst_n) begin
         window_offset <= '0;
       end else begin
-        window_offset <= 18'(trigger_window) - 18'(threshold[j][15:0]);
+        window_offset <= 18'(window_taken) - 18'(start_low);
       end
     end
 
@@ -162,6 +184,7 @@
     // The held sample is stable here, and only the registers loaded under
     // sample_arrived take the result.
     assign difference = threshold[j] - held_sample;
+    assign difference_low[j] = difference[15:0];
     assign borrow = difference[16] ^ threshold[j][16] ^ held_sample[16];
     assign window_top = 2'((18'(held_sample[15:0]) + window_offset) >> 16);
 
@@ -214,7 +237,7 @@
   end
 
   // Evaluate the sample
-  assign evaluate = (held_tag == toggle_sync) & held_forward & track_enable & exposing_now & (armed_now | !line_behind[0]);
+  assign evaluate = (held_tag == toggle_sync) & held_forward & track_used & exposing_now & (armed_now | !line_behind[0]);
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -223,6 +246,8 @@
       evaluated_passed <= '0;
       evaluated_window <= 1'b0;
       flight_entry <= '0;
+      distance_taken <= '0;
+      velocity_held <= '0;
     end else begin
       toggle_seen <= toggle_sync;
       evaluated <= sample_arrived & evaluate;
@@ -230,6 +255,10 @@
         evaluated_passed <= passed;
         evaluated_window <= in_reach & reach_exists & (passed != COUNT_BITS'(STAGE_LINES + 1));
         flight_entry <= ENTRY_BITS'(advanced_now) + ENTRY_BITS'(passed);
+        velocity_held <= velocity_used;
+        for (int j = 0; j < ENTRIES; j++) begin
+          distance_taken[j] <= difference_low[j];
+        end
       end
     end
   end
@@ -327,20 +356,16 @@
     end
   end
 
-  // Take the distance S(n) - sample. The starts change two edges after the
-  // evaluation and the held sample stays until the next sample, so both
-  // still hold the evaluated values.
+  // Select the distance S(n) - sample, taken at the evaluation edge
   always_comb begin
-    start_low = '0;
+    distance = '0;
     for (int j = 0; j < ENTRIES; j++) begin
       if (flight_entry == ENTRY_BITS'(j)) begin
-        start_low = threshold[j][15:0];
+        distance = distance_taken[j];
       end
     end
   end
 
-  assign distance = start_low - held_sample[15:0];
-
   // Multiply the distance's bytes by INV_VEL. The low byte of the low
   // product falls away in the division by 256.
   logic [15:0] distance_held;
@@ -358,8 +383,8 @@
       product_low <= '0;
       product_high <= '0;
     end else if (flight[1]) begin
-      product_low <= 16'((24'(distance_held[7:0]) * 24'(inverse_velocity)) >> 8);
-      product_high <= 24'(distance_held[15:8]) * 24'(inverse_velocity);
+      product_low <= 16'((24'(distance_held[7:0]) * 24'(velocity_held)) >> 8);
+      product_high <= 24'(distance_held[15:8]) * 24'(velocity_held);
     end
   end
 
