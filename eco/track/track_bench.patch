--- a/tb/pds_tb.sv
+++ b/tb/pds_tb.sv
@@ -112,6 +112,7 @@
     longint      model_held;
     longint      model_t;
     longint      model_s;
+    logic        directed;
   } line_t;
 
   typedef struct packed {
@@ -646,6 +647,7 @@
   end
 
   int stage_slot = -1;
+  int stage_last_slot = -1;
 
   // Evaluation edge a of each sample: the third core_clk edge after the
   // stg_clk edge that captures it, or in scan capture after the core_clk
@@ -700,7 +702,7 @@
       stg_clk = 1'b1;
       wait_until(slot_ns(slot) + 0.5 * SLOT_CYCLES * period);
       stg_clk = 1'b0;
-      if (slot + 1 <= end_slot) begin
+      if (slot + 1 <= end_slot || slot + 1 <= stage_last_slot) begin
         stg_valid = sample_valid[slot + 1];
         stg_sample = sample_position[slot + 1];
       end else begin
@@ -846,7 +848,11 @@
       head_s = head_t + PIPELINE;
     end
     head_ready = 1'b1;
-    if (head_a != entry.model_a || head_b != entry.model_b || head_held != entry.model_held
+
+    // A line of the register timing checks is judged by this plan alone
+    if (entry.directed) begin
+      expected_lines[0].delay = int'(head_held - 16 * head_s);
+    end else if (head_a != entry.model_a || head_b != entry.model_b || head_held != entry.model_held
         || head_t != entry.model_t || head_s != entry.model_s) begin
       fail($sformatf("%s: bench finds a %0d B %0d held %0d T %0d s %0d, model a %0d B %0d held %0d T %0d s %0d",
                      describe_line(entry), head_a, head_b, head_held, head_t, head_s,
@@ -2200,6 +2206,680 @@
     join
   endtask
 
+  // Tracker register timing
+
+  // A sample evaluated at edge a uses the RW registers as every write whose
+  // axi_bvalid rose at edge a - 3 or earlier left them. The checks below run
+  // after the tracker case, on a stripe and stage positions of their own,
+  // and place each write or AXI4-Lite reset at a set core edge next to a.
+  // +timing=LABEL runs one of them alone.
+  localparam int SETTLED_WRITE = 3;
+  localparam int STAGE_LINES = 3;
+  localparam int TIMING_STRIPE = 15;
+  localparam logic [31:0] TIMING_SEED = 32'h6D2B_79F5;
+  localparam int TIMING_SLOTS = 3000;
+  localparam int TIMING_CYCLES = 40000;
+  localparam int STAGING_CYCLES = 300;
+  localparam int TIMING_FIRST_LINE = 16;
+  localparam int TIMING_WRITES = 8;
+  localparam logic [31:0] TIMING_LEAD = 32'd200000;
+  localparam logic [31:0] TIMING_DISTANCE = 32'd1500;
+  localparam logic [31:0] TIMING_STEP = 32'd369;
+  localparam logic [31:0] ORIGIN_SHIFT = 32'd163840;
+  localparam logic [31:0] SKIPPED = 32'h0000_0002;
+  localparam logic [31:0] ARMED = 32'h0100_0000;
+  localparam logic [31:0] EXPOSING = 32'h0200_0000;
+  localparam logic [31:0] FINAL = 32'h0800_0000;
+  localparam logic [31:0] TRACKER_FIELDS = 32'h0B7F_033F;
+
+  typedef struct packed {
+    logic        track;
+    logic [15:0] pitch;
+    logic [15:0] window;
+    logic [15:0] inv_vel;
+    logic [31:0] origin;
+  } settings_t;
+
+  // Tracker state after a sample, with the line it made pending
+  typedef struct packed {
+    logic        armed;
+    int          expected;
+    logic        skipped;
+    int          line;
+    logic [31:0] start;
+    longint      beam;
+  } outcome_t;
+
+  localparam settings_t TIMING_BASE = '{track: 1'b1, pitch: 16'd8192, window: 16'd2570,
+                                        inv_vel: 16'd128, origin: 32'h0};
+
+  string       timing_only = "";
+  logic [31:0] timing_position;
+  logic [95:0] timing_codes;
+  longint      write_latency = -1;
+  longint      axi_edge = -1;
+  longint      bvalid_edge = -1;
+
+  always @(posedge axi_aclk) begin
+    axi_edge = longint'($floor($realtime / period + 0.5));
+  end
+
+  always @(posedge axi_bvalid) begin
+    bvalid_edge = longint'($floor($realtime / period + 0.5));
+  end
+
+  function automatic longint core_edge();
+    return longint'($floor($realtime / period + 0.5));
+  endfunction
+
+  function automatic logic [31:0] line_start(settings_t values, int line);
+    return values.origin + 32'(line) * 32'(values.pitch);
+  endfunction
+
+  function automatic longint evaluation_of(int slot);
+    return longint'($floor(capture_cycles(slot))) + EVALUATION_EDGE;
+  endfunction
+
+  // A slot whose stg_clk edge lies well inside a core cycle, so that its
+  // edge a is known
+  function automatic bit clear_slot(int slot);
+    real fraction;
+    fraction = capture_cycles(slot) - $floor(capture_cycles(slot));
+    return fraction > 0.1 && fraction < 0.9;
+  endfunction
+
+  // First such slot from a given one whose edge a + offset is an axi_aclk
+  // edge
+  function automatic int timing_slot(int first, int offset);
+    for (int slot = first; slot < sample_valid.size() - 1; slot++) begin
+      if (clear_slot(slot) && ((evaluation_of(slot) + offset - axi_edge) & 1) == 0) begin
+        return slot;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic settings_t settings_after(settings_t values, logic [11:0] address,
+                                               logic [31:0] data);
+    settings_t result;
+    result = values;
+    case (address)
+      CTRL: result.track = data[0];
+      LINE_PITCH: result.pitch = data[15:0];
+      TRIG_WINDOW: result.window = data[15:0];
+      INV_VEL: result.inv_vel = data[15:0];
+      ORIGIN_BASE: result.origin = data;
+      default: begin
+      end
+    endcase
+    return result;
+  endfunction
+
+  // Steps 1 to 6 of the evaluation for a forward sample, with any pending
+  // line that of the same line
+  function automatic outcome_t evaluate_sample(settings_t values, outcome_t earlier,
+                                               logic [31:0] sample, longint evaluation);
+    outcome_t result;
+    int       last;
+    int       passed;
+    longint   distance;
+    longint   relative;
+    result = earlier;
+    if (!values.track) begin
+      return result;
+    end
+    if (!earlier.armed) begin
+      if ($signed(sample - line_start(values, 0)) >= 0) begin
+        return result;
+      end
+      result.armed = 1'b1;
+    end
+    last = earlier.expected + STAGE_LINES;
+    if (last > 63) begin
+      last = 63;
+    end
+    passed = 0;
+    for (int line = earlier.expected; line <= last; line++) begin
+      if ($signed(sample - line_start(values, line)) >= 0) begin
+        passed++;
+      end
+    end
+    result.expected = earlier.expected + passed;
+    result.skipped = earlier.skipped | (passed > 0);
+    result.line = -1;
+    result.start = '0;
+    result.beam = 0;
+    if (passed == STAGE_LINES + 1 || result.expected > 63) begin
+      return result;
+    end
+    distance = longint'($signed(line_start(values, result.expected) - sample));
+    if (distance <= longint'(values.window)) begin
+      relative = (distance * longint'(values.inv_vel)) >>> 8;
+      if (relative > REL_LIMIT) begin
+        relative = REL_LIMIT;
+      end
+      result.line = result.expected;
+      result.start = line_start(values, result.expected);
+      result.beam = 16 * evaluation + relative;
+    end
+    return result;
+  endfunction
+
+  function automatic string outcome_text(outcome_t outcome);
+    string skipped;
+    skipped = outcome.skipped ? ", lines skipped" : "";
+    if (outcome.line < 0) begin
+      return $sformatf("E %0d, no line pending%s", outcome.expected, skipped);
+    end
+    return $sformatf("E %0d, line %0d pending with B %0d%s", outcome.expected, outcome.line,
+                     outcome.beam, skipped);
+  endfunction
+
+  function automatic string write_text(logic [11:0] address, logic [31:0] data);
+    case (address)
+      CTRL: return $sformatf("CTRL %0d", data[1:0]);
+      LINE_PITCH: return $sformatf("LINE_PITCH %0d", data[15:0]);
+      TRIG_WINDOW: return $sformatf("TRIG_WINDOW %0d", data[15:0]);
+      INV_VEL: return $sformatf("INV_VEL %0d", data[15:0]);
+      ORIGIN_BASE: return $sformatf("ORIGIN0 %08x", data);
+      default: return $sformatf("0x%03x %08x", address, data);
+    endcase
+  endfunction
+
+  // Expected line of the checks, with codes from the pass 0 table
+  function automatic line_t timing_line(int slot, int line, logic [31:0] start, int inv_vel);
+    line_t       entry;
+    logic [31:0] hash;
+    entry = '0;
+    entry.slot = slot;
+    entry.stripe = TIMING_STRIPE;
+    entry.following = -1;
+    entry.line = line;
+    entry.codes = timing_codes;
+    entry.start_position = start;
+    entry.inv_vel = inv_vel;
+    entry.directed = 1'b1;
+    hash = '0;
+    for (int column = 0; column < 4 * LINE_CYCLES; column++) begin
+      hash = hash * 31 + 32'(timing_codes[6 * level_of(entry, column) +: 6]);
+    end
+    entry.hash = hash;
+    return entry;
+  endfunction
+
+  task automatic timing_sample(int slot, logic [31:0] position);
+    if (slot < 0 || slot < stage_slot + 2) begin
+      fail($sformatf("sample for slot %0d set too late, stage at slot %0d", slot, stage_slot));
+      return;
+    end
+    if ($signed(position - timing_position) <= 0) begin
+      fail($sformatf("sample %08x at slot %0d is not forward of %08x", position, slot,
+                     timing_position));
+    end
+    sample_valid[slot] = 1'b1;
+    sample_position[slot] = position;
+    timing_position = position;
+  endtask
+
+  // Write the tracker's RW registers, CTRL last. With clear the sticky flags
+  // are cleared first, and with others ORIGIN1 to ORIGIN3 are written 0.
+  task automatic write_settings(settings_t values, bit clear, bit others);
+    logic [11:0] address;
+    logic [31:0] data;
+    for (int index = 0; index < 9; index++) begin
+      case (index)
+        0: {address, data} = {STATUS, STICKY_FLAGS};
+        1: {address, data} = {LINE_PITCH, 32'(values.pitch)};
+        2: {address, data} = {TRIG_WINDOW, 32'(values.window)};
+        3: {address, data} = {INV_VEL, 32'(values.inv_vel)};
+        4: {address, data} = {ORIGIN_BASE, values.origin};
+        8: {address, data} = {CTRL, 32'(values.track)};
+        default: {address, data} = {ORIGIN_BASE + 12'(4 * (index - 4)), 32'h0};
+      endcase
+      if ((index == 0 && clear) || (index >= 5 && index <= 7 && others)
+          || (index >= 1 && index <= 4) || index == 8) begin
+        axi_write(address, data, 4'hF, 0, 0);
+      end
+    end
+  endtask
+
+  // Write so that axi_bvalid rises at a given core edge
+  task automatic timed_write(logic [11:0] address, logic [31:0] data, longint target);
+    longint offered;
+    offered = axi_edge;
+    while (offered < target - write_latency) begin
+      @(posedge axi_aclk);
+      offered = core_edge();
+    end
+    if (offered != target - write_latency) begin
+      fail($sformatf("write to 0x%03x for edge %0d offered too late", address, target));
+    end
+    #1;
+    bvalid_edge = -1;
+    axi_write(address, data, 4'hF, 0, 0);
+    if (bvalid_edge != target) begin
+      fail($sformatf("write to 0x%03x answered at edge %0d, planned for edge %0d", address,
+                     bvalid_edge, target));
+    end
+  endtask
+
+  // Read STATUS and LINE_COUNT, and the tracker state from STATUS
+  task automatic read_tracker(output outcome_t state, output logic [31:0] status,
+                              output logic [31:0] count);
+    logic [31:0] value;
+    for (int index = 0; index < 2; index++) begin
+      axi_read(index == 0 ? STATUS : LINE_COUNT, 0, value);
+      if (index == 0) begin
+        status = value;
+      end else begin
+        count = value;
+      end
+    end
+    state = '0;
+    state.armed = status[24];
+    state.expected = int'(status[22:16]);
+    state.line = -1;
+  endtask
+
+  // Check E, the arming and the flags, and with a count of 0 or more the
+  // line count
+  task automatic check_tracker(outcome_t outcome, int count);
+    outcome_t    state;
+    logic [31:0] status;
+    logic [31:0] lines;
+    logic [31:0] expected;
+    read_tracker(state, status, lines);
+    expected = EXPOSING | FINAL | (32'(outcome.expected) << 16);
+    if (outcome.armed) begin
+      expected |= ARMED;
+    end
+    if (outcome.skipped) begin
+      expected |= SKIPPED;
+    end
+    check_read(STATUS, status, expected, TRACKER_FIELDS);
+    if (count >= 0) begin
+      check_read(LINE_COUNT, lines, 32'(count), 32'h0000_FFFF);
+    end
+  endtask
+
+  // Wait for the expected line to end, then check E, the flags and the line
+  // count
+  task automatic finish_timing(outcome_t outcome, longint evaluation, int count);
+    int waited;
+    waited = 0;
+    while ((in_line || expected_lines.size() > 0) && waited < 2 * STAGING_CYCLES) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (in_line || expected_lines.size() > 0) begin
+      fail($sformatf("%0d lines of the timing check still due %0d cycles on",
+                     expected_lines.size(), waited));
+    end
+    wait_until((evaluation + STAGING_CYCLES) * period);
+    if (outcome.line >= 0) begin
+      outcome.expected = outcome.line + 1;
+      count++;
+    end
+    check_tracker(outcome, count);
+  endtask
+
+  // Start a check from the tracker state, with room for the lines it needs
+  task automatic start_timing(output outcome_t state, output int count);
+    logic [31:0] status;
+    logic [31:0] lines;
+    read_tracker(state, status, lines);
+    count = int'(lines[15:0]);
+    if (status[9:8] != 2'd0 || !status[25] || !status[24]
+        || state.expected + 2 * STAGE_LINES > 63) begin
+      fail($sformatf("tracker not ready for a timing check, STATUS 0x%08x: %s", status,
+                     status_text(status)));
+    end
+  endtask
+
+  // Core reset, the pass 0 table, and a stripe that is the last of its
+  // pattern in the exposure bank
+  task automatic timing_setup();
+    command_t    load;
+    window_t     window;
+    outcome_t    state;
+    logic [11:0] address;
+    logic [31:0] data;
+    longint      offered;
+    int          slot;
+    int          waited;
+
+    // Give the stage slots for the checks
+    stage_last_slot = stage_slot + TIMING_SLOTS;
+    sample_valid = new[stage_last_slot + 2](sample_valid);
+    sample_position = new[stage_last_slot + 2](sample_position);
+    slot_edge = new[stage_last_slot + 2](slot_edge);
+    for (int index = end_slot + 2; index < stage_last_slot + 2; index++) begin
+      sample_valid[index] = 1'b0;
+      sample_position[index] = $urandom;
+      slot_edge[index] = -1;
+    end
+
+    // Stop the tracker and reset the core
+    axi_write(CTRL, 32'h0, 4'hF, 0, 0);
+    apply_reset(1, END_RESET_CYCLES, 0, 0, 0);
+
+    // Write the pass 0 table, and measure the time from offering a write
+    // to its response on the first
+    timing_codes = '0;
+    for (int level = 0; level < 16; level++) begin
+      timing_codes[6 * level +: 6] = 6'((37 * level + 11) % 64);
+      address = TABLE_BASE + 12'(4 * level);
+      data = 32'(timing_codes[6 * level +: 6]);
+      @(posedge axi_aclk);
+      #1;
+      offered = axi_edge;
+      bvalid_edge = -1;
+      axi_write(address, data, 4'hF, 0, 0);
+      if (level == 0) begin
+        write_latency = bvalid_edge - offered;
+        $display("  a write offered after the axi_aclk edge at core edge %0d is answered at edge %0d",
+                 offered, bvalid_edge);
+        if (bvalid_edge < 0 || write_latency < 2) begin
+          fail("no response edge measured for a write");
+        end
+      end
+    end
+
+    // Load the stripe, and take a first sample while the tracker is off
+    stripe_kind[TIMING_STRIPE] = 0;
+    stripe_seed[TIMING_STRIPE] = TIMING_SEED;
+    make_stripe(TIMING_STRIPE);
+    window.low = longint'(1000.0 * (cycles_now() + BEATS));
+    window.high = window.low + 1000 * 200;
+    expected_swaps.push_back(window);
+    load = '0;
+    load.kind = COMMAND_LOAD;
+    load.field0 = TIMING_STRIPE;
+    load.field1 = 1;
+    load.field2 = BEATS;
+    load.field3 = 1;
+    load.field5 = 32'(window.low);
+    load.field6 = 32'(window.high);
+    load_queue.push_back(load);
+    slot = timing_slot(stage_slot + 3, 0);
+    timing_position = $urandom;
+    timing_sample(slot, timing_position + 1);
+    waited = 0;
+    while (expected_swaps.size() > 0 && waited < BEATS + 400) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (expected_swaps.size() > 0) begin
+      fail("the stripe of the timing checks never swapped in");
+    end
+    wait_cycles(STAGING_CYCLES);
+    state = '0;
+    state.line = -1;
+    check_tracker(state, 0);
+  endtask
+
+  // axi_aresetn falls 0.3 cycles after the edge a of the second of two
+  // window samples and is held for 8 axi_aclk cycles, and the RW registers
+  // are written again. The line stays pending with that sample's prediction.
+  task automatic timing_reset();
+    settings_t   values;
+    outcome_t    state;
+    outcome_t    outcome;
+    logic [31:0] status;
+    logic [31:0] lines;
+    logic [31:0] anchor;
+    int          slot;
+    longint      evaluation;
+    int          errors_before;
+
+    errors_before = errors;
+    read_tracker(state, status, lines);
+    anchor = timing_position + TIMING_LEAD;
+    values = TIMING_BASE;
+    values.origin = anchor - 32'(state.expected) * 32'(values.pitch);
+    write_settings(values, 1'b1, 1'b0);
+
+    // Send two window samples of line E
+    slot = stage_slot + 3;
+    while (!clear_slot(slot) || !clear_slot(slot + 1)) begin
+      slot++;
+    end
+    timing_sample(slot, anchor - TIMING_DISTANCE - TIMING_STEP);
+    timing_sample(slot + 1, anchor - TIMING_DISTANCE);
+    outcome = evaluate_sample(values, state, anchor - TIMING_DISTANCE - TIMING_STEP,
+                              evaluation_of(slot));
+    evaluation = evaluation_of(slot + 1);
+    outcome = evaluate_sample(values, outcome, anchor - TIMING_DISTANCE, evaluation);
+    if (outcome.line < 0) begin
+      fail("the samples of the reset check make no line pending");
+    end else begin
+      expected_lines.push_back(timing_line(slot + 1, outcome.line, outcome.start,
+                                           int'(values.inv_vel)));
+    end
+    $display("  window samples at slots %0d and %0d, evaluated at edges %0d and %0d: %s",
+             slot, slot + 1, evaluation_of(slot), evaluation, outcome_text(outcome));
+
+    // Reset the AXI4-Lite domain in cycle a, then write the RW registers back
+    wait_until((evaluation + 0.3) * period);
+    apply_reset(2, 0, 8, 0, 0);
+    write_settings(values, 1'b0, 1'b1);
+    finish_timing(outcome, evaluation, int'(lines[15:0]));
+    if (errors == errors_before) begin
+      $display("  tracker timing, axi_aresetn in cycle a: PASS");
+    end else begin
+      $display("  tracker timing, axi_aresetn in cycle a: FAIL");
+    end
+  endtask
+
+  // Arm the tracker with a sample ahead of the window, then skip lines four
+  // at a time up to a given line
+  task automatic timing_skip(int line);
+    settings_t   values;
+    outcome_t    state;
+    outcome_t    earlier;
+    logic [31:0] status;
+    logic [31:0] lines;
+    logic [31:0] anchor;
+    logic [31:0] position;
+    int          slot;
+    longint      evaluation;
+
+    read_tracker(state, status, lines);
+    if (state.armed && state.expected >= line) begin
+      return;
+    end
+    anchor = timing_position + TIMING_LEAD;
+    values = TIMING_BASE;
+    values.origin = anchor - 32'(state.expected) * 32'(values.pitch);
+    write_settings(values, 1'b1, 1'b0);
+    slot = stage_slot + 2;
+    while (!state.armed || state.expected < line) begin
+      slot++;
+      while (!clear_slot(slot)) begin
+        slot++;
+      end
+      if (state.armed) begin
+        position = line_start(values, state.expected + STAGE_LINES) + 1;
+      end else begin
+        position = line_start(values, state.expected) - 2 * 32'(values.window);
+      end
+      timing_sample(slot, position);
+      evaluation = evaluation_of(slot);
+      earlier = state;
+      state = evaluate_sample(values, state, position, evaluation);
+      if (state == earlier) begin
+        fail($sformatf("sample %08x at slot %0d changes nothing on the way to line %0d", position,
+                       slot, line));
+        return;
+      end
+    end
+    $display("  tracker armed, E at line %0d after samples up to slot %0d", state.expected, slot);
+    wait_until((evaluation + STAGING_CYCLES) * period);
+    check_tracker(state, int'(lines[15:0]));
+  endtask
+
+  function automatic string timing_label(int index);
+    case (index)
+      0: return "inv_vel";
+      1: return "pitch_a4";
+      2: return "pitch_a3";
+      3: return "pitch_a2";
+      4: return "origin_a3";
+      5: return "origin_a2";
+      6: return "track_a2";
+      default: return "window_a2";
+    endcase
+  endfunction
+
+  // One write placed at edge a + offset of the next sample. The sample must
+  // use the new values when the write's axi_bvalid rose at a - 3 or earlier,
+  // and the old values otherwise.
+  task automatic timing_write(string label);
+    settings_t   old_values;
+    settings_t   new_values;
+    outcome_t    state;
+    outcome_t    old_outcome;
+    outcome_t    new_outcome;
+    outcome_t    outcome;
+    int          count;
+    logic [31:0] anchor;
+    logic [31:0] lead;
+    logic [31:0] position;
+    logic [11:0] address;
+    logic [31:0] data;
+    int          offset;
+    int          slot;
+    longint      evaluation;
+    int          errors_before;
+    bit          settled;
+    string       text;
+
+    errors_before = errors;
+    start_timing(state, count);
+
+    // Place the line starts ahead of the stage
+    anchor = timing_position + TIMING_LEAD;
+    position = anchor - TIMING_DISTANCE;
+    old_values = TIMING_BASE;
+    old_values.origin = anchor - 32'(state.expected) * 32'(old_values.pitch);
+    case (label)
+      "inv_vel": begin
+        address = INV_VEL;
+        data = 32'd192;
+        offset = 1;
+      end
+      "pitch_a4", "pitch_a3": begin
+        old_values.pitch = 16'd3829;
+        old_values.origin = anchor - 32'(state.expected) * 32'd6879;
+        address = LINE_PITCH;
+        data = 32'd6879;
+        offset = label == "pitch_a4" ? -4 : -3;
+      end
+      "pitch_a2": begin
+        old_values.pitch = 16'd6879;
+        old_values.origin = anchor - 32'(state.expected + 1) * 32'd6879;
+        address = LINE_PITCH;
+        data = 32'd3829;
+        offset = -2;
+      end
+      "origin_a3": begin
+        old_values.origin = old_values.origin - ORIGIN_SHIFT;
+        address = ORIGIN_BASE;
+        data = old_values.origin + ORIGIN_SHIFT;
+        offset = -3;
+      end
+      "origin_a2": begin
+        address = ORIGIN_BASE;
+        data = old_values.origin - ORIGIN_SHIFT;
+        offset = -2;
+      end
+      "track_a2": begin
+        address = CTRL;
+        data = 32'h0;
+        offset = -2;
+      end
+      default: begin
+        address = TRIG_WINDOW;
+        data = 32'd1000;
+        offset = -2;
+      end
+    endcase
+    text = $sformatf("%s answered at a %s %0d", write_text(address, data)
+                     , offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+    write_settings(old_values, 1'b1, 1'b0);
+
+    // Take the outcome under the old and the new values, after a sample
+    // ahead of the window that leaves the state as it is
+    new_values = settings_after(old_values, address, data);
+    slot = timing_slot(stage_slot + 5, offset);
+    evaluation = evaluation_of(slot);
+    lead = line_start(old_values, state.expected) - 2 * 32'(old_values.window);
+    timing_sample(slot - 2, lead);
+    outcome = evaluate_sample(old_values, state, lead, evaluation_of(slot - 2));
+    if (outcome != state) begin
+      fail($sformatf("%s: the sample ahead of the window gives %s", text, outcome_text(outcome)));
+    end
+    old_outcome = evaluate_sample(old_values, state, position, evaluation);
+    new_outcome = evaluate_sample(new_values, state, position, evaluation);
+    if (old_outcome == new_outcome) begin
+      fail($sformatf("%s: the write does not change the sample's outcome", text));
+    end
+    $display("  %s: sample at slot %0d evaluated at edge %0d gives %s with the old values, %s with the new",
+             text, slot, evaluation, outcome_text(old_outcome), outcome_text(new_outcome));
+
+    // Send the sample and place the write
+    timing_sample(slot, position);
+    timed_write(address, data, evaluation + offset);
+    settled = bvalid_edge <= evaluation - SETTLED_WRITE;
+    outcome = settled ? new_outcome : old_outcome;
+    if (outcome.line >= 0) begin
+      expected_lines.push_back(timing_line(slot, outcome.line, outcome.start,
+                                           int'(settled ? new_values.inv_vel : old_values.inv_vel)));
+    end
+    $display("  axi_bvalid rose at edge %0d, so the sample must use the %s values", bvalid_edge,
+             settled ? "new" : "old");
+
+    // Check E and the flags before the trigger, then the line
+    wait_until((evaluation + 3) * period);
+    if (slot_edge[slot] != evaluation) begin
+      fail($sformatf("sample of slot %0d evaluated at edge %0d, planned for edge %0d", slot,
+                     slot_edge[slot], evaluation));
+    end
+    check_tracker(outcome, -1);
+    finish_timing(outcome, evaluation, count);
+    if (errors == errors_before) begin
+      $display("  tracker timing, %s: PASS", text);
+    end else begin
+      $display("  tracker timing, %s: FAIL", text);
+    end
+  endtask
+
+  task automatic check_tracker_timing();
+    real started;
+    started = cycles_now();
+    watchdog_time = $realtime + TIMING_CYCLES * period;
+    void'($value$plusargs("timing=%s", timing_only));
+    $display("  tracker register timing from %0.1f cycles", started);
+    timing_setup();
+
+    // A reset or an INV_VEL write just after a window sample, then writes to
+    // the line starts, the window and TRACK_EN just before a sample
+    if (timing_only == "" || timing_only == "reset") begin
+      timing_reset();
+    end
+    for (int index = 0; index < TIMING_WRITES; index++) begin
+      timing_skip(index == 0 ? 0 : TIMING_FIRST_LINE);
+      if (timing_only == "" || timing_only == timing_label(index)) begin
+        timing_write(timing_label(index));
+      end
+    end
+    close_span();
+    if (expected_swaps.size() > 0 || expected_lines.size() > 0) begin
+      fail("the timing checks left swaps or lines expected");
+    end
+    $display("  tracker register timing done in %0.1f cycles", cycles_now() - started);
+  endtask
+
   // Case commands in time order
 
   task automatic run_command(command_t command);
@@ -2386,6 +3066,9 @@
       end
       check_responses_after_case();
     end
+    if (run_name == "tracker") begin
+      check_tracker_timing();
+    end
     finish_run();
   end
 
