// Reset crossing testbench

`timescale 1ns / 1ps

module pds_crossing_tb;

  localparam real PERIOD = 8.695;
  localparam real STAGE_PERIOD = 100.2;
  localparam real RESOLVE_NS = 0.05;
  localparam real CLEAR_NS = 0.1;
  localparam real EVENT_NS = 0.1;
  localparam int WATCH_CYCLES = 24;
  localparam int AXI_TIMEOUT = 64;
  localparam real WATCHDOG_NS = 20000.0;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LINE_PITCH = 12'h008;
  localparam logic [11:0] TRIG_WINDOW = 12'h00c;
  localparam logic [11:0] INV_VEL = 12'h010;
  localparam logic [11:0] LINE_COUNT = 12'h014;
  localparam logic [11:0] ORIGIN = 12'h020;
  localparam logic [11:0] OFFSET = 12'h030;
  localparam logic [11:0] TABLE = 12'h100;

  logic        core_clk = 1'b0;
  logic        stg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        stg_rst_n = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic        axi_wvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        ras_valid = 1'b0;

  wire        axi_aclk;
  wire        axi_awready;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;
  wire [19:0] scan_out;
  wire        ras_ready;
  wire [23:0] blk_dwell;
  wire [7:0]  blk_delay;
  wire        blk_valid;

  pds_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .stg_clk     (stg_clk),
    .stg_rst_n   (stg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'b0),
    .scan_out    (scan_out),
    .ras_data    (64'b0),
    .ras_valid   (ras_valid),
    .ras_ready   (ras_ready),
    .ras_sos     (1'b0),
    .ras_last    (1'b0),
    .stg_sample  (32'b0),
    .stg_valid   (1'b0),
    .blk_dwell   (blk_dwell),
    .blk_delay   (blk_delay),
    .blk_valid   (blk_valid),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (4'hf),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1)
  );

  // Forcing tasks and register lists written by crossing.py
  `include "crossing.svh"

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(STAGE_PERIOD / 2) stg_clk = ~stg_clk;

  int aclk_edges = 0;
  always @(posedge axi_aclk) aclk_edges++;

  bit          answered;
  int          later_edges;
  logic        answer_valid;
  logic [31:0] answer_data;
  realtime     answer_time;

  // Offer a write and return the time of the axi_aclk edge that accepts it
  task automatic offer_write(input logic [11:0] address, input logic [31:0] data, output realtime accepted);
    int cycles;
    @(posedge axi_aclk);
    #1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (!axi_awready && cycles < AXI_TIMEOUT);
    accepted = $realtime;
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (cycles >= AXI_TIMEOUT) begin
      $display("crossing: FAIL, write to 0x%03h not accepted", address);
      $finish;
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    realtime accepted;
    int cycles;
    offer_write(address, data, accepted);
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (!axi_bvalid && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT || axi_bresp != 2'b00) begin
      $display("crossing: FAIL, write to 0x%03h not answered with OKAY", address);
      $finish;
    end
  endtask

  // Offer a read and return the time of the axi_aclk edge that accepts it
  task automatic offer_read(input logic [11:0] address, output realtime accepted);
    int cycles;
    @(posedge axi_aclk);
    #1;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (!axi_arready && cycles < AXI_TIMEOUT);
    accepted = $realtime;
    #1;
    axi_arvalid = 1'b0;
    if (cycles >= AXI_TIMEOUT) begin
      $display("crossing: FAIL, read of 0x%03h not accepted", address);
      $finish;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    realtime accepted;
    int cycles;
    offer_read(address, accepted);
    cycles = 0;
    do begin
      @(posedge axi_aclk);
      cycles++;
    end while (!axi_rvalid && cycles < AXI_TIMEOUT);
    data = axi_rdata;
    if (cycles >= AXI_TIMEOUT) begin
      $display("crossing: FAIL, read of 0x%03h not answered", address);
      $finish;
    end
  endtask

  // List the registers and clocks of a mask, one a line
  task automatic list_registers(input bit [REGISTERS-1:0] mask);
    for (int index = 0; index < REGISTERS; index++) begin
      if (mask[index]) $display("  register went X: %s", register_name(index));
    end
  endtask

  task automatic list_clocks(input bit [CLOCKS-1:0] mask);
    for (int index = 0; index < CLOCKS; index++) begin
      if (mask[index]) $display("  clock went X: %s", clock_name(index));
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("crossing: FAIL, no verdict after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  initial begin
    string scenario;
    string pin;
    string title;
    string transfer;
    int edge_number;
    real lead_ns;
    logic resolve;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] readback;
    logic [31:0] value_before;
    logic [31:0] value_after;
    bit reading;
    bit with_event;
    realtime accepted;
    realtime offered;
    realtime asserted;
    realtime cleared;
    bit [REGISTERS-1:0] baseline;
    bit [REGISTERS-1:0] now;
    bit [REGISTERS-1:0] went_unknown;
    bit [REGISTERS-1:0] outside;
    bit [CLOCKS-1:0] clocks_outside;
    int cleared_count;
    int stage_count;
    int failures;

    // Read the scenario
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "table";
    if (!$value$plusargs("edge=%d", edge_number)) edge_number = 1;
    if (!$value$plusargs("lead_ns=%f", lead_ns)) lead_ns = 1.0;
    if (!$value$plusargs("resolve=%b", resolve)) resolve = 1'b0;
    reading = 1'b0;
    with_event = 1'b0;
    transfer = "write";
    if (scenario == "table" || scenario == "status") begin
      pin = "axi_aresetn";
      address = scenario == "table" ? TABLE + 12'h0b4 : STATUS;
      data = scenario == "table" ? 32'h0000_002a : 32'h0000_003f;
      title = scenario == "table" ? "TABLE write" : "STATUS write";
      outside = ~CLEARED_AXI_ARESETN;
      clocks_outside = CLOCKS_OUTSIDE_AXI_ARESETN;
      cleared_count = CLEARED_COUNT_AXI_ARESETN;
      stage_count = STAGE_COUNT_AXI_ARESETN;
    end else if (scenario == "pitch") begin
      pin = "core_rst_n";
      address = LINE_PITCH;
      data = 32'h0000_1adf;
      title = "LINE_PITCH write";
      outside = ~CLEARED_CORE_RST_N;
      clocks_outside = CLOCKS_OUTSIDE_CORE_RST_N;
      cleared_count = CLEARED_COUNT_CORE_RST_N;
      stage_count = STAGE_COUNT_CORE_RST_N;
    end else if (scenario == "read" || scenario == "count" || scenario == "written" || scenario == "evaluated" ||
                 scenario == "frame") begin
      pin = "core_rst_n";
      reading = 1'b1;
      transfer = "read";
      address = scenario == "count" || scenario == "written" ? LINE_COUNT : STATUS;
      outside = ~CLEARED_CORE_RST_N;
      clocks_outside = CLOCKS_OUTSIDE_CORE_RST_N;
      cleared_count = CLEARED_COUNT_CORE_RST_N;
      stage_count = STAGE_COUNT_CORE_RST_N;
      if (scenario == "read") begin
        value_before = 32'h0000_0010;
        title = "STATUS read";
      end else if (scenario == "count") begin
        value_before = 32'h0000_a5c3;
        title = "LINE_COUNT read";
      end else if (scenario == "written") begin
        value_before = 32'h0000_00ff;
        value_after = 32'h0000_0100;
        title = "LINE_COUNT read with a line written";
      end else if (scenario == "evaluated") begin
        value_before = 32'h0107_0000;
        value_after = 32'h0108_0000;
        title = "STATUS read with a tracker evaluation";
      end else begin
        value_before = 32'h0000_0000;
        value_after = 32'h0000_0010;
        title = "STATUS read with a frame error";
      end
      with_event = scenario == "written" || scenario == "evaluated" || scenario == "frame";
      if (!with_event) value_after = value_before;
    end else begin
      $display("crossing: FAIL, unknown scenario %s", scenario);
      $finish;
    end
    $display("crossing: %s with %s asserted %0.3f ns before core edge %0d after the accept, first stages resolve to %b",
             title, pin, lead_ns, edge_number, resolve);

    // Reset every domain, then load the registers
    repeat (8) @(posedge core_clk);
    #(PERIOD / 2);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    stg_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    axi_write(LINE_PITCH, 32'h0000_2000);
    axi_write(TRIG_WINDOW, 32'h0000_0a0a);
    axi_write(INV_VEL, 32'h0000_0080);
    for (int pass = 0; pass < 4; pass++) begin
      axi_write(ORIGIN + 12'(4 * pass), 32'h5050_1d56 + 32'(pass * 32'h0100_0000));
      axi_write(OFFSET + 12'(4 * pass), 32'(8 * pass + 3));
    end
    for (int level = 0; level < 16; level++) begin
      axi_write(TABLE + 12'h080 + 12'(4 * level), 32'(level + 16));
    end
    axi_write(CTRL, 32'h0000_0001);
    axi_read(LINE_PITCH, readback);
    if (readback !== 32'h0000_2000) begin
      $display("crossing: FAIL, LINE_PITCH reads 0x%08h after the setup", readback);
      $finish;
    end
    repeat (4) @(posedge core_clk);

    // Set FRAME_ERR with one beat that comes without ras_sos
    if (scenario == "read") begin
      @(posedge core_clk);
      #1;
      ras_valid = 1'b1;
      @(posedge core_clk);
      if (ras_ready !== 1'b1) begin
        $display("crossing: FAIL, ras_ready is %b for the beat", ras_ready);
        $finish;
      end
      #1;
      ras_valid = 1'b0;
      repeat (4) @(posedge core_clk);
    end

    // Deposit a line count. No line is run, so the count would stay at its
    // reset value, and a bit at its reset value is never made X. The
    // sequencer is idle, so the deposited value holds.
    if (scenario == "count" || scenario == "written") begin
      @(posedge core_clk);
      #1;
      dut.\u_sequencer.line_count  = value_before[15:0];
      repeat (4) @(posedge core_clk);
    end

    // Deposit expected line 7 and arm the tracker, which holds them while
    // no stripe is exposed
    if (scenario == "evaluated") begin
      @(posedge core_clk);
      #1;
      dut.\u_tracker.expected  = 7'd7;
      dut.\u_tracker.armed  = 1'b1;
      repeat (4) @(posedge core_clk);
    end

    // Check the value before the reset
    if (reading) begin
      axi_read(address, readback);
      if (readback !== value_before) begin
        $display("crossing: FAIL, %s reads 0x%08h before the reset, 0x%08h expected", title, readback, value_before);
        $finish;
      end
      $display("crossing: %s returns 0x%08h before the reset", title, readback);
      repeat (4) @(posedge core_clk);
    end

    // Assert the reset part-way into the chosen cycle. Up to the next core
    // edge the pin and the registers that it clears asynchronously are X,
    // because the clear can reach each of them before or after that edge.
    fork
      if (reading) offer_read(address, offered);
      else offer_write(address, data, offered);
    join_none
    if (reading) wait (axi_arvalid === 1'b1 && axi_arready === 1'b1);
    else wait (axi_awvalid === 1'b1 && axi_awready === 1'b1);

    // Offer beat 0 without ras_sos in the core cycle that ends at the accept
    // edge, the one in which the axi_aclk gate is open
    if (scenario == "frame") begin
      do @(negedge core_clk); while (dut.\u_clocks.axi_enable  !== 1'b1);
      ras_valid = 1'b1;
    end
    @(posedge axi_aclk);
    accepted = $realtime;

    // Take the read response at the first core edge that shows it. The
    // core clock is used, because axi_aclk may stop before the answer.
    answered = 1'b0;
    later_edges = 0;
    if (reading) begin
      fork
        forever begin
          @(posedge axi_aclk);
          later_edges++;
        end
        for (int cycle = 0; cycle < WATCH_CYCLES && !answered; cycle++) begin
          @(posedge core_clk);
          #(PERIOD / 4);
          if (axi_rvalid !== 1'b0) begin
            answered = 1'b1;
            answer_valid = axi_rvalid;
            answer_data = axi_rdata;
            answer_time = $realtime;
          end
        end
      join_none
    end

    // Start the event just after the accept edge, so that its registers
    // take it at core edge 1. Deposited values hold only up to that edge.
    if (with_event) begin
      #(EVENT_NS);
      if (scenario == "written") begin
        dut.\u_tracker.trigger  = 1'b1;
        dut.\u_sequencer.staged  = 1'b1;
      end else if (scenario == "evaluated") begin
        dut.\u_tracker.evaluated  = 1'b1;
        dut.\u_tracker.evaluated_passed  = 1;
      end else begin
        ras_valid = 1'b0;
        if (dut.\u_ras_in.frame_error  !== 1'b1) begin
          $display("crossing: FAIL, beat 0 was not taken at the accept edge");
          $finish;
        end
      end
      $display("crossing: event started at %0.3f ns, 0x%08h expected from core edge 1", $realtime, value_after);
    end
    asserted = accepted + edge_number * PERIOD - lead_ns;
    cleared = accepted + edge_number * PERIOD + CLEAR_NS;
    #(asserted - $realtime);
    sample_registers(baseline);
    clock_unknown = '0;
    force_unknown(pin);
    if (pin == "axi_aresetn") begin
      axi_aresetn = 1'bx;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end else begin
      core_rst_n = 1'bx;
    end
    resolve_stages(pin, resolve);
    #(cleared - $realtime);
    if (pin == "axi_aresetn") axi_aresetn = 1'b0;
    else core_rst_n = 1'b0;
    force_cleared(pin);
    $display("crossing: %s accepted at %0.3f ns, %s low from %0.3f ns, its %0d asynchronously cleared registers X up to %0.3f ns, %0d first stages",
             transfer, accepted, pin, asserted, cleared_count, cleared, stage_count);

    // Watch every register and clock outside the reset
    went_unknown = '0;
    #(PERIOD / 4 - CLEAR_NS);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      if (cycle > 0) begin
        @(posedge core_clk);
        #(PERIOD / 4);
      end
      sample_registers(now);
      went_unknown |= now & ~baseline;
    end
    // Check that the reset took effect: the AXI4-Lite handshakes idle, or
    // axi_aclk stopped
    if (pin == "axi_aresetn") begin
      if ({axi_awready, axi_arready, axi_bvalid, axi_rvalid} !== 4'b0000) begin
        $display("crossing: FAIL, AXI4-Lite ready and valid outputs are %b in the reset",
                 {axi_awready, axi_arready, axi_bvalid, axi_rvalid});
        $finish;
      end
    end else begin
      int edges;
      edges = aclk_edges;
      repeat (8) @(posedge core_clk);
      if (aclk_edges != edges) begin
        $display("crossing: FAIL, axi_aclk still running in the reset");
        $finish;
      end
    end

    went_unknown &= outside;
    clock_unknown &= clocks_outside;
    failures = 0;

    // Check the read data: the value before the reset, the reset value or,
    // in a read with an event, the event's value. A reset that falls after
    // edge 1, where the event is taken, must leave the event's value.
    if (reading) begin
      if (!answered) begin
        $display("crossing: read not answered, axi_aclk stopped after %0d more edges", later_edges);
        if (with_event) failures++;
      end else if (with_event && edge_number > 1) begin
        if (answer_valid === 1'b1 && answer_data === value_after) begin
          $display("crossing: read returned 0x%08h with axi_rvalid at %0.3f ns, the event's value", answer_data, answer_time);
        end else begin
          $display("crossing: read returned 0x%08h with axi_rvalid %b at %0.3f ns, not the event's value 0x%08h",
                   answer_data, answer_valid, answer_time, value_after);
          failures++;
        end
      end else if (answer_valid === 1'b1 &&
                   (answer_data === value_before || answer_data === value_after || answer_data === 32'h0)) begin
        $display("crossing: read returned 0x%08h with axi_rvalid at %0.3f ns", answer_data, answer_time);
      end else if (with_event) begin
        $display("crossing: read returned 0x%08h with axi_rvalid %b at %0.3f ns, neither 0x%08h, 0x%08h nor 0",
                 answer_data, answer_valid, answer_time, value_before, value_after);
        failures++;
      end else begin
        $display("crossing: read returned 0x%08h with axi_rvalid %b at %0.3f ns, neither 0x%08h nor 0",
                 answer_data, answer_valid, answer_time, value_before);
        failures++;
      end
    end
    if (went_unknown != '0) begin
      $display("crossing: %0d of %0d registers outside %s went X", $countones(went_unknown), $countones(outside), pin);
      list_registers(went_unknown);
      failures++;
    end else begin
      $display("crossing: none of %0d registers outside %s went X", $countones(outside), pin);
    end
    if (clock_unknown != '0) begin
      $display("crossing: %0d of %0d clocks of those registers went X", $countones(clock_unknown), $countones(clocks_outside));
      list_clocks(clock_unknown);
      failures++;
    end else begin
      $display("crossing: none of %0d clocks of those registers went X", $countones(clocks_outside));
    end
    $display("crossing: %s, %s with %s before core edge %0d by %0.1f ns, first stages at %b",
             failures == 0 ? "PASS" : "FAIL", title, pin, edge_number, lead_ns, resolve);
    $finish;
  end

endmodule
