# Flat timing of the top with its four lanes

FLAT_DIR ?= $(BUILD_ROOT)/flat
FLAT_SLOW := slow_1p08V_125C
FLAT_FAST := fast_1p32V_m40C

# Netlists and parasitics from each level's full sign-off run
FLAT_TOP_OUT ?= $(BUILD_ROOT)/signoff/pds_top
FLAT_LANE_OUT ?= $(BUILD_ROOT)/signoff/pds_lane
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_LANE_NETLIST ?= $(FLAT_LANE_OUT)/layout/final.v

# Parasitics of each corner. Sign-off writes its nominal extraction for every
# corner and scales the capacitance as it times (1.12 at the slow corner, 0.88
# at the fast one, as its wire capacitance figures give), so the own checks
# and the hand-off scale the nominal file in the same way.
SCALED_SPEF := $(BUILD_ROOT)/parasitics
SPEF_SCALES := slow_1p08V_125C:1.12 typ_1p20V_25C:1.0 fast_1p32V_m40C:0.88

define scaled_spef
$(SCALED_SPEF)/$(1)_$(2).spef: $(3)/parasitics/typ_1p20V_25C.spef flow/scale_spef.py
	@mkdir -p $$(@D)
	python3 flow/scale_spef.py $$< $$@ $(4)
endef
$(foreach scale,$(SPEF_SCALES),$(eval $(call scaled_spef,pds_top,$(word 1,$(subst :, ,$(scale))),$(FLAT_TOP_OUT),$(word 2,$(subst :, ,$(scale))))))
$(foreach scale,$(SPEF_SCALES),$(eval $(call scaled_spef,pds_lane,$(word 1,$(subst :, ,$(scale))),$(FLAT_LANE_OUT),$(word 2,$(subst :, ,$(scale))))))

FLAT_TOP_SPEF_SLOW ?= $(SCALED_SPEF)/pds_top_$(FLAT_SLOW).spef
FLAT_TOP_SPEF_FAST ?= $(SCALED_SPEF)/pds_top_$(FLAT_FAST).spef
FLAT_LANE_SPEF_SLOW ?= $(SCALED_SPEF)/pds_lane_$(FLAT_SLOW).spef
FLAT_LANE_SPEF_FAST ?= $(SCALED_SPEF)/pds_lane_$(FLAT_FAST).spef
FLAT_SPEFS := $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) $(FLAT_LANE_SPEF_SLOW) $(FLAT_LANE_SPEF_FAST)
FLAT_SRAM_SLOW := $(KIT_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_SRAM_FAST := $(KIT_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

FLAT_SCRIPTS := tests/flat_timing/run_flat.py tests/flat_timing/flat.tcl
FLAT_FUNC_SDC ?= constraints/pds_top.func.sdc
FLAT_LANE_CONFIG ?= signoff/pds_lane.toml

.PHONY: flat-timing flat-timing-estimate

# Time both modes at both corners on the extracted layouts
FLAT_ASYNC_INPUTS ?=
FLAT_ASYNC_STAGES ?=
flat-timing: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST) $(FLAT_SCRIPTS) $(FLAT_SPEFS)
	ASYNC_INPUTS=$(FLAT_ASYNC_INPUTS) ASYNC_STAGES=$(FLAT_ASYNC_STAGES) python3 tests/flat_timing/run_flat.py --out $(FLAT_DIR) \
	  --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
	  --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST) \
	  --lane-spef-slow $(FLAT_LANE_SPEF_SLOW) --lane-spef-fast $(FLAT_LANE_SPEF_FAST) \
	  --sram-lib-slow $(FLAT_SRAM_SLOW) --sram-lib-fast $(FLAT_SRAM_FAST) \
	  --func-sdc $(FLAT_FUNC_SDC) --lane-config $(FLAT_LANE_CONFIG) \
	  --jobs $(THREADS)

# Stand-in before routing, with netlists and wires estimated from the placed
# databases. Its figures are no sign-off.
FLAT_TOP_ODB ?= $(BUILD_ROOT)/pds_top/4_place.odb
FLAT_LANE_ODB ?= $(BUILD_ROOT)/pds_lane/4_place.odb
FLAT_LANE_LIB ?= $(BUILD_ROOT)/pds_lane/views/pds_lane_slow.lib
FLAT_ESTIMATE := $(FLAT_DIR)/estimate

$(FLAT_ESTIMATE)/pds_lane.spef: $(FLAT_LANE_ODB) $(FLAT_SRAM_SLOW) tests/flat_timing/estimate.tcl flow/platform.tcl
	OUT_DIR=$(@D) LEVEL=pds_lane ODB=$< $(OPENROAD) tests/flat_timing/estimate.tcl

$(FLAT_ESTIMATE)/pds_top.spef: $(FLAT_TOP_ODB) $(FLAT_LANE_LIB) $(FLAT_SRAM_SLOW) tests/flat_timing/estimate.tcl flow/platform.tcl
	OUT_DIR=$(@D) LEVEL=pds_top ODB=$< LANE_LIB=$(FLAT_LANE_LIB) $(OPENROAD) tests/flat_timing/estimate.tcl

flat-timing-estimate: $(FLAT_ESTIMATE)/pds_lane.spef $(FLAT_ESTIMATE)/pds_top.spef $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST) $(FLAT_SCRIPTS)
	python3 tests/flat_timing/run_flat.py --out $(FLAT_DIR)/estimated --estimate \
	  --top-netlist $(FLAT_ESTIMATE)/pds_top.v --lane-netlist $(FLAT_ESTIMATE)/pds_lane.v \
	  --top-spef-slow $(FLAT_ESTIMATE)/pds_top.spef --top-spef-fast $(FLAT_ESTIMATE)/pds_top.spef \
	  --lane-spef-slow $(FLAT_ESTIMATE)/pds_lane.spef --lane-spef-fast $(FLAT_ESTIMATE)/pds_lane.spef \
	  --sram-lib-slow $(FLAT_SRAM_SLOW) --sram-lib-fast $(FLAT_SRAM_FAST) \
	  --jobs $(THREADS)

# Leave the clock pin of one spare flop of the lane open, which check_setup
# must report as unclocked
FLAT_SPARE_CASES := $(FLAT_DIR)/spare_cases
.PHONY: flat-timing-spare-cases

flat-timing-spare-cases: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST) $(FLAT_SCRIPTS) $(FLAT_SPEFS)
	@mkdir -p $(FLAT_SPARE_CASES)
	@python3 tests/cases/spare_clock_cases.py --clock open $(FLAT_LANE_NETLIST) $(FLAT_SPARE_CASES)/pds_lane.v | tee $(FLAT_SPARE_CASES)/case.log
	@flop=$$(sed -n 's|.*, \(.*\)/CLK on .*|\1|p' $(FLAT_SPARE_CASES)/case.log); \
	if python3 tests/flat_timing/run_flat.py --out $(FLAT_SPARE_CASES) \
	  --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_SPARE_CASES)/pds_lane.v \
	  --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST) \
	  --lane-spef-slow $(FLAT_LANE_SPEF_SLOW) --lane-spef-fast $(FLAT_LANE_SPEF_FAST) \
	  --sram-lib-slow $(FLAT_SRAM_SLOW) --sram-lib-fast $(FLAT_SRAM_FAST) \
	  --jobs $(THREADS) | tee $(FLAT_SPARE_CASES)/flat.log; then \
	  echo "flat-timing-spare-cases: FAIL, flat timing passed with $$flop/CLK open"; exit 1; \
	fi; \
	failed=$$(grep -c "^flat: FAIL .*check_setup is not clean .*u_lane0/$$flop/CLK" $(FLAT_SPARE_CASES)/flat.log); \
	if [ "$$failed" -ne 4 ]; then \
	  echo "flat-timing-spare-cases: FAIL, $$failed of 4 sessions failed check_setup on u_lane0/$$flop/CLK"; exit 1; \
	fi; \
	echo "flat-timing-spare-cases: flat timing fails with $$flop/CLK open in every session"
