// Gate-level reset testbench

`timescale 1ns / 1ps

module pds_reset_tb;

  localparam real STAGE_PERIOD = 100.2;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int STAGE_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 64;
  localparam int AXI_TIMEOUT = 64;
  localparam int MAX_REPORTS = 10;
  localparam real WATCHDOG_NS = 20000.0;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] LINE_COUNT = 12'h014;

  logic        core_clk = 1'b0;
  logic        stg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        axi_aresetn = 1'b1;
  logic        stg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [63:0] ras_data = '0;
  logic        ras_valid = 1'b0;
  logic        ras_sos = 1'b0;
  logic        ras_last = 1'b0;
  logic [31:0] stg_sample = '0;
  logic        stg_valid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_rready = 1'b1;

  wire        axi_aclk;
  wire [19:0] scan_out;
  wire        ras_ready;
  wire [23:0] blk_dwell;
  wire [7:0]  blk_delay;
  wire        blk_valid;
  wire        axi_awready;
  wire        axi_wready;
  wire [1:0]  axi_bresp;
  wire        axi_bvalid;
  wire        axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        axi_rvalid;

  pds_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .stg_clk     (stg_clk),
    .stg_rst_n   (stg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ras_data    (ras_data),
    .ras_valid   (ras_valid),
    .ras_ready   (ras_ready),
    .ras_sos     (ras_sos),
    .ras_last    (ras_last),
    .stg_sample  (stg_sample),
    .stg_valid   (stg_valid),
    .blk_dwell   (blk_dwell),
    .blk_delay   (blk_delay),
    .blk_valid   (blk_valid),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // Take the core period of the grade under test, 8.695 ns unless given
  real CORE_PERIOD = 8.695;
  real SAMPLE_DELAY = 8.695 / 4.0;

  // Run the clocks, the core clock once its period is read
  initial begin
    if ($value$plusargs("period_ns=%f", CORE_PERIOD)) begin
      SAMPLE_DELAY = CORE_PERIOD / 4.0;
    end
    $display("reset_sim: core_clk %0.3f ns", CORE_PERIOD);
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    #(STAGE_PERIOD * 0.37);
    forever #(STAGE_PERIOD / 2.0) stg_clk = !stg_clk;
  end

  // Watch the control outputs, and blk_delay, which is 0 between lines.
  // The data buses (blk_dwell, axi_rdata) are left out because they are
  // only defined with their valid signal, and blk_dwell comes from the
  // SRAMs, which read X until written. scan_out only carries scan data.
  // The stage domain has no output of its own, so its reset net and the two
  // registers that the core reads from it are probed by netlist name.
  bit checking = 1'b0;
  int errors = 0;
  int reports = 0;

  task automatic expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (reports < MAX_REPORTS) begin
        reports++;
        $display("reset_sim: %0.1f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always @(posedge core_clk) begin
    #(SAMPLE_DELAY);
    if (checking) begin
      expect_known("ras_ready", ras_ready);
      expect_known("blk_valid", blk_valid);
      expect_known("blk_delay", blk_delay);
      expect_known("axi_aclk", axi_aclk);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_rresp", axi_rresp);
      expect_known("stage_reset_n", dut.stage_reset_n);
      expect_known("toggle", dut.toggle);
      expect_known("sample_valid", dut.\u_stage_capture.sample_valid );
    end
  end

  // Hold a reset low for its minimum length, unless it is held high
  string held;

  task automatic pulse_core_reset();
    if (held != "core") begin
      core_rst_n = 1'b0;
    end
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    if (held != "axi") begin
      axi_aresetn = 1'b0;
    end
    #(AXI_RESET_CYCLES * 2.0 * CORE_PERIOD);
    axi_aresetn = 1'b1;
  endtask

  task automatic pulse_stage_reset();
    if (held != "stage") begin
      stg_rst_n = 1'b0;
    end
    #(STAGE_RESET_CYCLES * STAGE_PERIOD);
    stg_rst_n = 1'b1;
  endtask

  // Read one register and check its reset value, which is 0 for every
  // register read here while no line, stripe or write has come
  task automatic read_register(input string name, input logic [11:0] address);
    int wait_cycles;
    @(negedge axi_aclk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge axi_aclk);
      wait_cycles++;
    end while (axi_arready !== 1'b1 && wait_cycles < AXI_TIMEOUT);
    #1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    while (axi_rvalid !== 1'b1 && wait_cycles < AXI_TIMEOUT) begin
      @(posedge axi_aclk);
      #1;
      wait_cycles++;
    end
    if (wait_cycles >= AXI_TIMEOUT) begin
      errors++;
      $display("reset_sim: read of %s timed out after %0d AXI cycles", name, wait_cycles);
    end else if (axi_rdata !== 32'd0 || axi_rresp !== 2'b00) begin
      errors++;
      $display("reset_sim: %s reads %h with response %b, expected 0 and OKAY", name, axi_rdata, axi_rresp);
    end else begin
      $display("reset_sim: %s reads %h", name, axi_rdata);
    end
    @(posedge axi_aclk);
  endtask

  // Count the errors of one check and print its verdict
  int failed_checks = 0;
  int check_start;
  string check_name = "start";

  task automatic begin_check(input string name);
    check_name = name;
    $display("reset_sim: %s started at %0.1f ns", name, $realtime);
    check_start = errors;
    reports = 0;
  endtask

  task automatic end_check(input string name);
    int found;
    read_register("CTRL", CTRL);
    read_register("STATUS", STATUS);
    read_register("LINE_COUNT", LINE_COUNT);
    found = errors - check_start;
    if (found == 0) begin
      $display("reset_sim: PASS %s", name);
    end else begin
      failed_checks++;
      $display("reset_sim: FAIL %s, %0d unknown samples or wrong reads", name, found);
    end
  endtask

  // Stop a run that hangs, for example on a stopped or unknown axi_aclk
  initial begin
    #(WATCHDOG_NS);
    $display("reset_sim: FAIL %s, watchdog at %0.1f ns", check_name, $realtime);
    $fatal(1);
  end

  task automatic run_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    if (!$value$plusargs("hold=%s", held)) begin
      held = "";
    end
    if (held != "") begin
      $display("reset_sim: %s reset held high throughout", held);
    end

    // Start unknown and without reset
    run_core_cycles(10);
    #(CORE_PERIOD * 0.4);

    // Assert all three resets together
    begin_check("all resets");
    fork
      begin
        pulse_core_reset();
        checking = 1'b1;
      end
      pulse_axi_reset();
      pulse_stage_reset();
    join
    run_core_cycles(RUN_CYCLES);
    end_check("all resets");

    // Assert each reset alone
    #(CORE_PERIOD * 0.4);
    begin_check("core_rst_n alone");
    pulse_core_reset();
    run_core_cycles(RUN_CYCLES);
    end_check("core_rst_n alone");

    #(CORE_PERIOD * 0.4);
    begin_check("axi_aresetn alone");
    pulse_axi_reset();
    run_core_cycles(RUN_CYCLES);
    end_check("axi_aresetn alone");

    @(posedge stg_clk);
    #(STAGE_PERIOD * 0.3);
    begin_check("stg_rst_n alone");
    pulse_stage_reset();
    run_core_cycles(RUN_CYCLES);
    end_check("stg_rst_n alone");

    if (failed_checks == 0) begin
      $display("reset_sim: PASS, 4 checks");
      $finish;
    end
    $display("reset_sim: FAIL, %0d of 4 checks failed", failed_checks);
    $fatal(1);
  end

endmodule
