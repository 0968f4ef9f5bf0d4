# Gate-level reset simulation

RESET_TOP_NETLIST ?= $(BUILD_ROOT)/pds_top/final.v
RESET_LANE_NETLIST ?= $(BUILD_ROOT)/pds_lane/final.v
RESET_DIR ?= $(BUILD_ROOT)/reset-sim
RESET_PLUSARGS ?=

.PHONY: reset-sim

reset-sim:
	TOP_NETLIST=$(RESET_TOP_NETLIST) LANE_NETLIST=$(RESET_LANE_NETLIST) BUILD_DIR=$(RESET_DIR) tests/reset_sim/run.sh $(RESET_PLUSARGS)
