--- a/tb/pds_tb.sv
+++ b/tb/pds_tb.sv
@@ -2070,6 +2070,105 @@
     $display("  response checks after the case done in %0.1f cycles", cycles_now() - started);
   endtask
 
+  // Stage speed in position units per cycle, registers and distances for
+  // the resumed tracking
+  localparam real RESUME_SPEED = 4.0;
+  localparam logic [31:0] RESUME_PITCH = 32'd8192;
+  localparam logic [31:0] RESUME_WINDOW = 32'd128;
+  localparam logic [31:0] RESUME_INV_VEL = 32'd1024;
+  localparam int RESUME_LINES = 3;
+  localparam int RESUME_LEAD = 1500;
+  localparam int RESUME_SHORT = 200;
+  localparam int RESUME_PAUSE = 12;
+  localparam logic [31:0] RESUME_MASK = 32'h037F_033F;
+
+  // Tracking resumed three lines on. The stage arms pass 0 of the next
+  // stripe, passes lines 0 to 2 with TRACK_EN at 0, and the first sample
+  // evaluated after TRACK_EN returns lies short of line 3's start by more
+  // than the window. Lines 0 to 2 are then skipped, E becomes 3 and no line
+  // is pending.
+  task automatic check_tracking_resumed();
+    logic [31:0] value;
+    logic [31:0] last_position;
+    logic [31:0] origin;
+    logic [31:0] line_start;
+    logic [31:0] resume_position;
+    real         step;
+    int          first_slot;
+    int          resume_slot;
+    int          size;
+    real         started;
+
+    started = cycles_now();
+    $display("  tracking resumed three lines on, from %0.1f cycles", started);
+
+    // Start from pass 0 unarmed, with clear flags
+    axi_read(STATUS, 0, value);
+    check_read(STATUS, value, 32'h0200_0000, RESUME_MASK);
+
+    // Place pass 0 just ahead of the stage. Every line start ends in byte
+    // F0, so that a sample up to 240 units short of it differs from it in
+    // the low byte alone, with the start's byte the larger.
+    last_position = 32'h0;
+    for (int slot = end_slot; slot >= 0; slot--) begin
+      if (sample_valid[slot]) begin
+        last_position = sample_position[slot];
+        break;
+      end
+    end
+    origin = ((last_position + 32'h800) & ~32'hFF) | 32'hF0;
+    axi_write(LINE_PITCH, RESUME_PITCH, 4'hF, 0, 0);
+    axi_write(TRIG_WINDOW, RESUME_WINDOW, 4'hF, 0, 0);
+    axi_write(INV_VEL, RESUME_INV_VEL, 4'hF, 0, 0);
+    axi_write(ORIGIN_BASE, origin, 4'hF, 0, 0);
+    axi_write(CTRL, 32'h1, 4'hF, 0, 0);
+
+    // Plan the samples back from the one that resumes tracking, with a
+    // pause in stg_valid before it for the write of TRACK_EN
+    line_start = origin + RESUME_LINES * RESUME_PITCH;
+    resume_position = line_start - RESUME_SHORT;
+    step = RESUME_SPEED * SLOT_CYCLES;
+    first_slot = (stage_slot > end_slot ? stage_slot : end_slot) + 3;
+    resume_slot = first_slot + int'($ceil((resume_position - (origin - RESUME_LEAD)) / step));
+    size = resume_slot + 4;
+    sample_valid = new[size](sample_valid);
+    sample_position = new[size](sample_position);
+    slot_edge = new[size](slot_edge);
+    for (int slot = end_slot + 1; slot < size; slot++) begin
+      sample_valid[slot] = slot == resume_slot
+                           || (slot >= first_slot && slot < resume_slot - RESUME_PAUSE);
+      sample_position[slot] = sample_valid[slot]
+                              ? resume_position - 32'($floor((resume_slot - slot) * step))
+                              : $urandom;
+      slot_edge[slot] = -1;
+    end
+    end_slot = resume_slot + 2;
+    watchdog_time = slot_ns(end_slot) + END_CHECK_CYCLES * period;
+
+    // Arm on the first sample, then stop tracking
+    wait_until(slot_ns(first_slot) + (EVALUATION_EDGE + 2) * period);
+    axi_write(CTRL, 32'h0, 4'hF, 0, 0);
+    axi_read(STATUS, 0, value);
+    check_read(STATUS, value, 32'h0300_0000, RESUME_MASK);
+    $display("  armed at slot %0d, %0d units before line 0's start 0x%08x, then TRACK_EN 0",
+             first_slot, $signed(origin - sample_position[first_slot]), origin);
+
+    // Pass lines 0 to 2, then resume tracking in the pause
+    wait_until(slot_ns(resume_slot - RESUME_PAUSE));
+    axi_write(CTRL, 32'h1, 4'hF, 0, 0);
+    $display("  TRACK_EN 1 again, next sample 0x%08x at slot %0d, %0d units short of line %0d's start 0x%08x, W %0d",
+             resume_position, resume_slot, RESUME_SHORT, RESUME_LINES, line_start, RESUME_WINDOW);
+
+    // Expect lines 0 to 2 skipped, E at 3 and no line pending
+    wait_until(slot_ns(resume_slot) + (EVALUATION_EDGE + 40) * period);
+    axi_read(STATUS, 0, value);
+    check_read(STATUS, value, 32'h0303_0002, RESUME_MASK);
+
+    // Leave time for a stray line to show on the blanker port
+    wait_cycles(2 * LINE_CYCLES);
+    $display("  tracking resumed checks done in %0.1f cycles", cycles_now() - started);
+  endtask
+
   // Resets
 
   // Leave SLVERR on both response pins ahead of a reset of the core or the
@@ -2379,6 +2478,9 @@
                  worst_step_error);
       end
     end
+    if (run_name == "workload") begin
+      check_tracking_resumed();
+    end
     if (run_name == "config") begin
       if (!responses_checked) begin
         fail($sformatf("the port had no pause of %0d cycles for the response checks",
