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
	@echo "crossing-cases: PASS, release 1.4's RTL fails both reset crossings"
