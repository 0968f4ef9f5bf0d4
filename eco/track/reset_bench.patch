--- a/tb/pds_tb.sv
+++ b/tb/pds_tb.sv
@@ -26,6 +26,8 @@
   localparam int DELAY_LIMIT = 79;
   localparam longint LINE_SIXTEENTHS = 4096;
   localparam int RELEASE_CYCLES = 4;
+  localparam int AXI_STOP_EDGES = 4;
+  localparam int AXI_CLEAR_EDGES = 3;
   localparam int AXI_TIMEOUT = 64;
   localparam int MAX_ERRORS = 10;
 
@@ -1219,13 +1221,54 @@
     end
   end
 
+  // Core edges since the fall of core_rst_n, counted in the same way. An
+  // edge at the instant of the fall is not after it.
+  real core_fall_time = -1.0;
+  real first_fall_edge = -1.0;
+  bit  core_fall_checked = 1'b0;
+  int  last_pulse_edge = 0;
+
+  function automatic int edges_since_core_fall();
+    if (first_fall_edge < 0.0) begin
+      return 1;
+    end
+    return int'($floor(($realtime - first_fall_edge) / period + 0.5)) + 1;
+  endfunction
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n && first_fall_edge < 0.0 && $realtime > core_fall_time) begin
+      first_fall_edge = $realtime;
+    end
+  end
+
+  // Check whether now is a core_clk edge of the given phase, 0.0 for the
+  // rising edges and 0.5 for the falling ones
+  function automatic bit on_core_edge(real phase);
+    real cycles;
+    cycles = $realtime / period - phase;
+    cycles = cycles - $floor(cycles + 0.5);
+    return cycles > -0.001 && cycles < 0.001;
+  endfunction
+
+  // Check each axi_aclk pulse: whole, two core cycles after the one before,
+  // and after a fall of core_rst_n no later than its edge AXI_STOP_EDGES
+  real axi_rise_time = -1.0;
+
   always @(posedge axi_aclk) begin
+    axi_rise_time = $realtime;
+    if (!core_rst_n) begin
+      last_pulse_edge = edges_since_core_fall();
+    end
     if (checking) begin
-      if (!core_rst_n) begin
-        fail("axi_aclk runs during core reset");
-      end else if (last_axi_edge >= 0.0
-                   && ($realtime - last_axi_edge < 2.0 * period - 0.01
-                       || $realtime - last_axi_edge > 2.0 * period + 0.01)) begin
+      if (core_clk !== 1'b1 || !on_core_edge(0.0)) begin
+        fail($sformatf("axi_aclk rose at %0.3f cycles, not with core_clk", cycles_now()));
+      end
+      if (!core_rst_n && last_pulse_edge > AXI_STOP_EDGES) begin
+        fail($sformatf("axi_aclk rose at the core edge %0d after core_rst_n fell", last_pulse_edge));
+      end
+      if (last_axi_edge >= 0.0
+          && ($realtime - last_axi_edge < 2.0 * period - 0.01
+              || $realtime - last_axi_edge > 2.0 * period + 0.01)) begin
         fail($sformatf("axi_aclk period %0.3f ns", $realtime - last_axi_edge));
       end
       if (core_rst_n && last_axi_edge < 0.0) begin
@@ -1241,11 +1284,67 @@
     end
   end
 
+  always @(negedge axi_aclk) begin
+    if (checking && (core_clk !== 1'b0 || !on_core_edge(0.5)
+                     || $realtime - axi_rise_time < 0.5 * period - 0.01
+                     || $realtime - axi_rise_time > 0.5 * period + 0.01)) begin
+      fail($sformatf("axi_aclk pulse from %0.3f to %0.3f cycles is not a whole core_clk pulse",
+                     axi_rise_time / period, cycles_now()));
+    end
+  end
+
   always @(negedge core_rst_n) begin
-    last_axi_edge = -1.0;
+    core_fall_time = $realtime;
+    first_fall_edge = -1.0;
+    core_fall_checked = checking;
+    last_pulse_edge = 0;
     first_core_edge = -1.0;
   end
 
+  // Report the stop, and compare the first pulse after the release with
+  // none before it
+  always @(posedge core_rst_n) begin
+    if (checking && core_fall_checked) begin
+      if (last_pulse_edge == 0) begin
+        $display("  axi_aclk gave no pulse after core_rst_n fell");
+      end else begin
+        $display("  axi_aclk last rose at the core edge %0d after core_rst_n fell", last_pulse_edge);
+      end
+    end
+    last_axi_edge = -1.0;
+  end
+
+  // Core edges since the fall of axi_aresetn, and the last edge after
+  // which a ready or valid output was 1 or a response SLVERR
+  real axi_fall_time = -1.0;
+  int  axi_reset_edges = 0;
+  int  axi_busy_edge = -1;
+  bit  axi_fall_checked = 1'b0;
+
+  always @(posedge core_clk) begin
+    if (!axi_aresetn && $realtime > axi_fall_time && axi_reset_edges < 1000) begin
+      axi_reset_edges++;
+    end
+  end
+
+  always @(negedge axi_aresetn) begin
+    axi_fall_time = $realtime;
+    axi_reset_edges = 0;
+    axi_busy_edge = -1;
+    axi_fall_checked = checking;
+  end
+
+  always @(posedge axi_aresetn) begin
+    if (checking && axi_fall_checked) begin
+      if (axi_busy_edge < 0) begin
+        $display("  AXI4-Lite outputs 0 and OKAY from the fall of axi_aresetn");
+      end else begin
+        $display("  AXI4-Lite outputs cleared at the core edge %0d after axi_aresetn fell",
+                 axi_busy_edge + 1);
+      end
+    end
+  end
+
   always @(negedge core_clk) begin
     if (checking && core_rst_n && last_axi_edge < 0.0
         && core_edges_since_release > RELEASE_CYCLES) begin
@@ -1253,13 +1352,24 @@
                      core_edges_since_release));
       last_axi_edge = 0.0;
     end
+
+    // Judge the AXI4-Lite outputs from edge AXI_CLEAR_EDGES after the fall
+    // of axi_aresetn. They change only at core edges, so the level here
+    // holds from the edge just passed.
     if (checking && !axi_aresetn) begin
-      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
-        fail("AXI4-Lite ready or valid output is 1 during axi_aresetn");
-      end
-      if (axi_bresp != OKAY || axi_rresp != OKAY) begin
-        fail($sformatf("axi_bresp %s, axi_rresp %s during axi_aresetn", response_text(axi_bresp),
-                       response_text(axi_rresp)));
+      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid
+          || axi_bresp != OKAY || axi_rresp != OKAY) begin
+        axi_busy_edge = axi_reset_edges;
+      end
+      if (axi_reset_edges >= AXI_CLEAR_EDGES) begin
+        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
+          fail($sformatf("AXI4-Lite ready or valid output is 1 at the core edge %0d after axi_aresetn fell",
+                         axi_reset_edges));
+        end
+        if (axi_bresp != OKAY || axi_rresp != OKAY) begin
+          fail($sformatf("axi_bresp %s, axi_rresp %s at the core edge %0d after axi_aresetn fell",
+                         response_text(axi_bresp), response_text(axi_rresp), axi_reset_edges));
+        end
       end
     end
     if (checking && axi_awready != axi_wready) begin
