diff -ruN a/rtl/pds_clocks.sv b/rtl/pds_clocks.sv
--- a/rtl/pds_clocks.sv
+++ b/rtl/pds_clocks.sv
@@ -22,20 +22,19 @@
   logic       divider_reset_n;
   logic [1:0] axi_reset_taken;
 
-  // Core reset
-  pds_reset_sync u_core_reset (
+  // Core reset, assertion taken at core edges too. The core registers then
+  // change only just after a core edge as the reset acts, so a register
+  // that samples them is never caught by a clear in mid-cycle.
+  pds_reset_take u_core_reset (
     .clk       (core_clk),
     .rst_n_pin (core_rst_n),
     .test_mode (test_mode),
     .rst_n     (core_reset_n)
   );
 
-  // Take the core reset at core edges for the divider and for the registers
-  // that an AXI read takes from the core. The divider drives the enable of
-  // the AXI clock gate, so an asynchronous clear could cut a runt pulse on
-  // axi_aclk, and it is cleared synchronously instead. A read captured
-  // while axi_aclk still runs after the fall must see those registers
-  // change only just after a core edge, so their clear follows one too.
+  // Take the core reset at core edges for the divider. The divider drives
+  // the enable of the AXI clock gate, so an asynchronous clear could cut a
+  // runt pulse on axi_aclk, and it is cleared synchronously instead.
   always_ff @(posedge core_clk) begin
     core_reset_taken <= {core_reset_taken[0], core_rst_n};
   end
@@ -47,7 +46,8 @@
     .X  (divider_reset_n)
   );
 
-  assign status_reset_n = divider_reset_n;
+  // Clear the registers behind STATUS and LINE_COUNT with the rest of the core
+  assign status_reset_n = core_reset_n;
 
   // Divide core_clk by 2
   always_ff @(posedge core_clk) begin
diff -ruN a/rtl/pds_reset_take.sv b/rtl/pds_reset_take.sv
--- a/rtl/pds_reset_take.sv
+++ b/rtl/pds_reset_take.sv
@@ -0,0 +1,28 @@
+// Reset synchronizer, taken at clock edges
+
+module pds_reset_take (
+  input  logic clk,
+  input  logic rst_n_pin,
+  input  logic test_mode,
+  output logic rst_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  // Take assertion and release at clock edges
+  always_ff @(posedge clk) begin
+    stage1 <= rst_n_pin;
+    stage2 <= stage1;
+  end
+
+  // Take the reset straight from its pin in test mode, so that no scan flop
+  // drives a reset during shift.
+  sg13g2_mux2_2 u_bypass (
+    .A0 (stage2),
+    .A1 (rst_n_pin),
+    .S  (test_mode),
+    .X  (rst_n)
+  );
+
+endmodule
