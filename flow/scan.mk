# Scan chain flush

LANE_NETLIST ?= $(BUILD_ROOT)/pds_lane/final.v
TOP_NETLIST ?= $(BUILD_ROOT)/pds_top/final.v
FLUSH_DIR ?= $(BUILD_ROOT)/scan_flush
FLUSH_SIM ?= verilator
FLUSH_SEED ?= 1
FLUSH_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FLUSH_MODELS := tests/scan_flush/clock_gate.v tests/scan_flush/scan_clock_gate.v tests/scan_flush/sram_stub.v
FLUSH := python3 tests/scan_flush/flush.py --liberty $(FLUSH_LIB) --simulator $(FLUSH_SIM) --threads $(THREADS) --seed $(FLUSH_SEED) $(addprefix --model ,$(FLUSH_MODELS))

FLUSH_LANE := $(FLUSH) --top pds_lane --work $(FLUSH_DIR)/pds_lane $(LANE_NETLIST)
FLUSH_TOP := $(FLUSH) --top pds_top --work $(FLUSH_DIR)/pds_top $(TOP_NETLIST) $(LANE_NETLIST)

.PHONY: scan-flush scan-flush-lane scan-flush-top

# Flush the top even when the lane fails, one level after the other so that no
# run takes more than THREADS
scan-flush:
	$(FLUSH_LANE); lane=$$?; $(FLUSH_TOP) && exit $$lane

scan-flush-lane:
	$(FLUSH_LANE)

scan-flush-top:
	$(FLUSH_TOP)
