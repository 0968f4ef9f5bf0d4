# Reset crossings in a four-state simulation of the elaborated RTL

CROSSING_RTL ?=
CROSSING_DIR ?= $(BUILD_ROOT)/reset-crossing
CROSSING_GATES ?=

.PHONY: check-reset-crossing check-reset-crossing-cases

check-reset-crossing:
	CROSSING_RTL=$(CROSSING_RTL) CROSSING_GATES="$(CROSSING_GATES)" BUILD_DIR=$(CROSSING_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) tests/reset_crossing/run.sh

# Release 1.4's RTL must fail both ways: an AXI reset in a write reaches the
# core's configuration registers, and a core reset cuts axi_aclk short
CROSSING_BAD := $(BUILD_ROOT)/reset-crossing-1.4

# Release 1.5's RTL must fail the read: a core reset just before the axi_aclk
# edge that captures the read data reaches axi_rdata. The release's folder is
# made in the recipe, because flow/r15.mk is read after this file.
CROSSING_READ := $(BUILD_ROOT)/reset-crossing-1.5

# Release 1.6's RTL must fail the reads with an event at the fall: its status
# registers take the event from registers that the core reset clears at the
# fall, in the cycle that ends at core edge 1
CROSSING_EVENT := $(BUILD_ROOT)/reset-crossing-1.6

check-reset-crossing-cases: $(ECO4_SRC)/applied
	! $(MAKE) --no-print-directory check-reset-crossing CROSSING_RTL=$(ECO4_SRC)/rtl CROSSING_DIR=$(CROSSING_BAD) \
	  | tee $(CROSSING_BAD).log
	grep -q '^crossing: FAIL, TABLE write with axi_aresetn before core edge 1' $(CROSSING_BAD).log
	grep -q 'register went X: u_regfile.cfg_valid$$' $(CROSSING_BAD)/table.1.0.log
	grep -q 'register went X: u_regfile.cfg_addr$$' $(CROSSING_BAD)/table.1.0.log
	grep -q 'register went X: u_lane0.u_config.g_entry\[13\].code_q$$' $(CROSSING_BAD)/table.1.0.log
	grep -q '^crossing: FAIL, STATUS write with axi_aresetn before core edge 1' $(CROSSING_BAD).log
	grep -q 'register went X: u_regfile.status_clear$$' $(CROSSING_BAD)/status.1.0.log
	@echo "crossing-cases: an AXI reset in a TABLE or STATUS write makes cfg_valid, cfg_addr, status_clear and the lane tables X"
	grep -q '^crossing: FAIL, LINE_PITCH write with core_rst_n before core edge 2' $(CROSSING_BAD).log
	grep -q 'clock went X: axi_aclk (axi_clk)$$' $(CROSSING_BAD)/pitch.2.0.log
	grep -q 'clock went X: u_regfile.pitch_clk$$' $(CROSSING_BAD)/pitch.2.0.log
	@echo "crossing-cases: a core reset late in the low phase before an AXI edge makes axi_aclk and the LINE_PITCH clock X"
	@echo "crossing-cases: release 1.4's RTL fails both reset crossings"
	$(MAKE) --no-print-directory r15-src
	! $(MAKE) --no-print-directory check-reset-crossing CROSSING_RTL=$(R15_SRC)/rtl CROSSING_DIR=$(CROSSING_READ) \
	  | tee $(CROSSING_READ).log
	grep -q '^crossing: FAIL, STATUS read with core_rst_n before core edge 2 by 0.5 ns, first stages at 0' $(CROSSING_READ).log
	grep -q '^crossing: FAIL, STATUS read with core_rst_n before core edge 2 by 0.5 ns, first stages at 1' $(CROSSING_READ).log
	grep -q 'register went X: u_axi_slave.axi_rdata$$' $(CROSSING_READ)/read.2.500ps.0.log
	grep -q 'register went X: u_axi_slave.axi_rdata$$' $(CROSSING_READ)/read.2.500ps.1.log
	grep -q '^crossing: read returned 0x000000X0 with axi_rvalid 1 at .*, neither 0x00000010 nor 0$$' $(CROSSING_READ)/read.2.500ps.0.log
	grep -q '^crossing: FAIL, LINE_COUNT read with core_rst_n before core edge 2 by 0.5 ns, first stages at 0' $(CROSSING_READ).log
	grep -q '^crossing: FAIL, LINE_COUNT read with core_rst_n before core edge 2 by 0.5 ns, first stages at 1' $(CROSSING_READ).log
	grep -q 'register went X: u_axi_slave.axi_rdata$$' $(CROSSING_READ)/count.2.500ps.0.log
	grep -q 'register went X: u_axi_slave.axi_rdata$$' $(CROSSING_READ)/count.2.500ps.1.log
	grep -q '^crossing: PASS, STATUS read with core_rst_n before core edge 1 by 0.5 ns, first stages at 0' $(CROSSING_READ).log
	grep -q '^crossing: PASS, STATUS read with core_rst_n before core edge 1 by 0.5 ns, first stages at 1' $(CROSSING_READ).log
	grep -q '^crossing: PASS, LINE_COUNT read with core_rst_n before core edge 1 by 0.5 ns, first stages at 0' $(CROSSING_READ).log
	grep -q '^crossing: PASS, LINE_COUNT read with core_rst_n before core edge 1 by 0.5 ns, first stages at 1' $(CROSSING_READ).log
	@echo "crossing-cases: a core reset just before the axi_aclk edge that captures a STATUS or LINE_COUNT read makes axi_rdata X, and one a cycle earlier does not"
	$(MAKE) --no-print-directory r16-src
	! $(MAKE) --no-print-directory check-reset-crossing CROSSING_RTL=$(R16_SRC)/rtl CROSSING_DIR=$(CROSSING_EVENT) \
	  | tee $(CROSSING_EVENT).log
	test "$$(grep -c '^crossing: FAIL, LINE_COUNT read with a line written with core_rst_n before core edge 1 by ' $(CROSSING_EVENT).log)" -eq 8
	test "$$(grep -l 'register went X: u_sequencer.line_count$$' $(CROSSING_EVENT)/written.1.*.log | wc -l)" -eq 8
	test "$$(grep -l '^crossing: read returned 0x00000Xxx with axi_rvalid 1 at .*, neither 0x000000ff, 0x00000100 nor 0$$' \
	  $(CROSSING_EVENT)/written.1.*.log | wc -l)" -eq 8
	test "$$(grep -c '^crossing: FAIL, STATUS read with a tracker evaluation with core_rst_n before core edge 1 by ' $(CROSSING_EVENT).log)" -eq 8
	test "$$(grep -l 'register went X: u_tracker.expected$$' $(CROSSING_EVENT)/evaluated.1.*.log | wc -l)" -eq 8
	test "$$(grep -l '^crossing: read returned 0x0XXx0X00 with axi_rvalid 1 at .*, neither 0x01070000, 0x01080000 nor 0$$' \
	  $(CROSSING_EVENT)/evaluated.1.*.log | wc -l)" -eq 8
	test "$$(grep -c '^crossing: FAIL, STATUS read with a frame error with core_rst_n before core edge 1 by ' $(CROSSING_EVENT).log)" -eq 8
	test "$$(grep -l 'register went X: u_sequencer.status_flags$$' $(CROSSING_EVENT)/frame.1.*.log | wc -l)" -eq 8
	test "$$(grep -l '^crossing: read returned 0x000000X0 with axi_rvalid 1 at .*, neither 0x00000000, 0x00000010 nor 0$$' \
	  $(CROSSING_EVENT)/frame.1.*.log | wc -l)" -eq 8
	@echo "crossing-cases: a core reset in the cycle of a line written, a tracker evaluation or a frame error makes LINE_COUNT or STATUS read X on release 1.6's RTL"
	@echo "crossing-cases: PASS, release 1.4's RTL fails both reset crossings, release 1.5's fails the read and release 1.6's the reads with an event"
