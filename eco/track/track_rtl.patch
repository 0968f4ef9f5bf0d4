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
@@ -36,6 +36,9 @@
   localparam int COUNT_BITS = $clog2(STAGE_LINES + 2);
   localparam int ENTRY_BITS = $clog2(ENTRIES);
 
+  // Lines in the first half of the count
+  localparam int HALF = (STAGE_LINES + 1) / 2;
+
   // Prediction stages from the sample's edge
   localparam int FLIGHT = 5;
 
@@ -45,16 +48,30 @@
   logic [6:0]                 base_line;
   logic [1:0]                 base_pass;
   logic                       advanced;
-  logic [31:0]                origin_following;
-  logic [31:0]                origin_selected;
-  logic [21:0]                line_offset;
+  logic [31:0]                origin_current;
+  logic [31:0]                origin_next;
+  logic [ENTRIES-1:0][5:0]    line_index;
+  logic [ENTRIES-1:0]         index_wrapped;
+  logic [ENTRIES-1:0]         wrapped;
+  logic [ENTRIES-1:0][21:0]   line_offset;
+  logic [15:0]                window_taken;
+  logic [15:0]                velocity_taken;
+  logic                       track_taken;
   logic [ENTRIES-1:0][31:0]   threshold;
+  logic [ENTRIES-1:0][31:0]   threshold_next;
+  logic [15:0]                velocity_used;
+  logic                       track_used;
+  logic [15:0]                velocity_held;
+  logic [ENTRIES-1:0][15:0]   distance_taken;
   logic [ENTRIES-1:0]         behind;
+  logic [ENTRIES-1:0][15:0]   difference_low;
   logic [ENTRIES-1:0]         in_window;
   logic [STAGE_LINES:0]       line_behind;
   logic [STAGE_LINES:0]       line_window;
   logic [STAGE_LINES:0]       line_exists;
   logic [COUNT_BITS-1:0]      passed;
+  logic [COUNT_BITS-1:0]      passed_first;
+  logic [COUNT_BITS-1:0]      passed_second;
   logic                       in_reach;
   logic                       reach_exists;
   logic                       last_line;
@@ -75,7 +92,6 @@
   logic                       flight_start;
   logic                       pending;
   logic [ENTRY_BITS-1:0]      flight_entry;
-  logic [15:0]                start_low;
   logic [15:0]                distance;
   logic [15:0]                product_low;
   logic [23:0]                product_high;
@@ -109,66 +125,112 @@
 
   assign sample_arrived = toggle_sync != toggle_seen;
 
-  // Select the origins and the base line's offset
-  assign origin_following = origin[base_pass + 2'd1];
+  // Number each entry's line within its pass
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      line_index <= '0;
+      index_wrapped <= '0;
+    end else begin
+      for (int j = 0; j < ENTRIES; j++) begin
+        line_index[j] <= 6'(base_line + 7'(j));
+        index_wrapped[j] <= (base_line + 7'(j)) >= 7'd64;
+      end
+    end
+  end
 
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
+      wrapped <= index_wrapped;
+      for (int j = 0; j < ENTRIES; j++) begin
+        line_offset[j] <= 22'(line_index[j]) * 22'(line_pitch);
+      end
+      window_taken <= trigger_window;
+      velocity_taken <= inverse_velocity;
+      track_taken <= track_enable;
     end
   end
 
-  // Form the line starts one entry per cycle. A trigger or a late line
-  // leaves the base alone and sets advanced, because the starts take 8
-  // cycles to settle and the next sample may come sooner.
+  // Add each entry's offset to its origin
+  for (genvar j = 0; j < ENTRIES; j++) begin : g_start
+    pds_tracker_add u_start_add (
+      .a           (wrapped[j] ? origin_next : origin_current),
+      .b           (32'(line_offset[j])),
+      .sum         (threshold_next[j]),
+      .sum_carried ()
+    );
+  end
+
+  // Form the line starts. A trigger or a late line leaves the base alone and
+  // sets advanced, because the starts take 4 cycles to follow the base and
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
+        threshold[j] <= threshold_next[j];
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
+    logic [31:0] difference_less;
     logic        borrow;
     logic [1:0]  window_top;
 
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
 
-    // Subtract the held sample, and recover the borrow out of the low half.
-    // The held sample is stable here, and only the registers loaded under
-    // sample_arrived take the result.
-    assign difference = threshold[j] - held_sample;
+    // Subtract the held sample as S + ~sample + 1, which gives S - sample - 1
+    // as well, and recover the borrow out of the low half. The held sample
+    // is stable here, and only the registers loaded under sample_arrived
+    // take the result.
+    pds_tracker_add u_difference (
+      .a           (threshold[j]),
+      .b           (~held_sample),
+      .sum         (difference_less),
+      .sum_carried (difference)
+    );
+
+    assign difference_low[j] = difference[15:0];
     assign borrow = difference[16] ^ threshold[j][16] ^ held_sample[16];
     assign window_top = 2'((18'(held_sample[15:0]) + window_offset) >> 16);
 
     // The line start is at or behind the sample when sample - S, taken as
-    // signed, is 0 or more. That is S - sample at 0 or negative, except
-    // 0x80000000, whose negation is negative as well.
-    assign behind[j] = difference[31] == (|difference[30:0]);
+    // signed, is 0 or more. That is S - sample - 1 negative, which also
+    // leaves out S - sample at 0x80000000, whose negation is negative too.
+    assign behind[j] = difference_less[31];
     assign in_window[j] = !behind[j] & (difference[31:16] == 16'd0) & !window_top[1] & (window_top[0] | !borrow);
   end
 
@@ -193,28 +255,37 @@
     end
   end
 
-  // Count the lines passed
+  // Count the lines passed in two halves
   always_comb begin
-    passed = '0;
-    for (int j = 0; j <= STAGE_LINES; j++) begin
-      passed = passed + COUNT_BITS'(line_behind[j] & line_exists[j]);
+    passed_first = '0;
+    passed_second = '0;
+    for (int j = 0; j < HALF; j++) begin
+      passed_first = passed_first + COUNT_BITS'(line_behind[j] & line_exists[j]);
+    end
+    for (int j = HALF; j <= STAGE_LINES; j++) begin
+      passed_second = passed_second + COUNT_BITS'(line_behind[j] & line_exists[j]);
     end
   end
 
-  // Select the line ahead
+  assign passed = passed_first + passed_second;
+
+  // Select the line ahead by the two halves' counts, which come before
+  // their sum
   always_comb begin
     in_reach = 1'b0;
     reach_exists = 1'b0;
-    for (int j = 0; j < STAGE_LINES + 1; j++) begin
-      if (passed == COUNT_BITS'(j)) begin
-        in_reach = line_window[j];
-        reach_exists = line_exists[j];
+    for (int first = 0; first <= HALF; first++) begin
+      for (int second = 0; first + second < STAGE_LINES + 1; second++) begin
+        if ((passed_first == COUNT_BITS'(first)) && (passed_second == COUNT_BITS'(second))) begin
+          in_reach = line_window[first + second];
+          reach_exists = line_exists[first + second];
+        end
       end
     end
   end
 
   // Evaluate the sample
-  assign evaluate = (held_tag == toggle_sync) & held_forward & track_enable & exposing_now & (armed_now | !line_behind[0]);
+  assign evaluate = (held_tag == toggle_sync) & held_forward & track_used & exposing_now & (armed_now | !line_behind[0]);
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -223,6 +294,8 @@
       evaluated_passed <= '0;
       evaluated_window <= 1'b0;
       flight_entry <= '0;
+      distance_taken <= '0;
+      velocity_held <= '0;
     end else begin
       toggle_seen <= toggle_sync;
       evaluated <= sample_arrived & evaluate;
@@ -230,6 +303,10 @@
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
@@ -327,20 +404,16 @@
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
@@ -358,8 +431,8 @@
       product_low <= '0;
       product_high <= '0;
     end else if (flight[1]) begin
-      product_low <= 16'((24'(distance_held[7:0]) * 24'(inverse_velocity)) >> 8);
-      product_high <= 24'(distance_held[15:8]) * 24'(inverse_velocity);
+      product_low <= 16'((24'(distance_held[7:0]) * 24'(velocity_held)) >> 8);
+      product_high <= 24'(distance_held[15:8]) * 24'(velocity_held);
     end
   end
 
@@ -412,3 +485,41 @@
   end
 
 endmodule
+
+// Tracker adder
+
+module pds_tracker_add (
+  input  logic [31:0] a,
+  input  logic [31:0] b,
+  output logic [31:0] sum,
+  output logic [31:0] sum_carried
+);
+
+  logic [4:0] carry;
+  logic [4:0] carry_carried;
+
+  // Add each byte with and without a carry in, and select each by the carry
+  // out of the bytes below. Keep the byte sums and select with gates rather
+  // than multiplexers, because synthesis would otherwise merge the bytes
+  // back into one ripple adder, or each pair into one adder behind the carry.
+  (* keep *) logic [3:0][8:0] byte_sum;
+  (* keep *) logic [3:0][8:0] byte_carried;
+
+  // Carry into each byte of a + b and of a + b + 1
+  assign carry[0] = 1'b0;
+  assign carry_carried[0] = 1'b1;
+
+  // Write a + b + 1 as a - (511 - b), so that it is one adder of its own and
+  // not a + b followed by an increment
+  for (genvar k = 0; k < 4; k++) begin : g_byte
+    assign byte_sum[k] = {1'b0, a[8*k +: 8]} + {1'b0, b[8*k +: 8]};
+    assign byte_carried[k] = {1'b0, a[8*k +: 8]} - {1'b1, ~b[8*k +: 8]};
+
+    assign carry[k+1] = byte_sum[k][8] | (byte_carried[k][8] & carry[k]);
+    assign carry_carried[k+1] = byte_sum[k][8] | (byte_carried[k][8] & carry_carried[k]);
+
+    assign sum[8*k +: 8] = (byte_carried[k][7:0] & {8{carry[k]}}) | (byte_sum[k][7:0] & {8{!carry[k]}});
+    assign sum_carried[8*k +: 8] = (byte_carried[k][7:0] & {8{carry_carried[k]}}) | (byte_sum[k][7:0] & {8{!carry_carried[k]}});
+  end
+
+endmodule
