# Release 2.0: the 125 MHz grade of release 1.4

GRADE_SRC := $(BUILD_ROOT)/pds_top_125/src
GRADE_PERIOD_NS := $(shell python3 -c 'import json, sys; print("%.3f" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/pds_top_125.json)
GRADE_RTL_PATCHES := $(sort $(wildcard grade/125/rtl/*.patch))
GRADE_BENCH_PATCHES := $(sort $(wildcard grade/125/bench/*.patch))

# Copy the sources and apply a patch list. Release 1.1's and release 1.4's
# patches come first, then the grade's, in the order given.
define grade_copy
	@rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests
	@mkdir -p $(1)/tests
	@cp -r rtl tb model $(1)/
	@cp -r tests/cases $(1)/tests/
	@for patch in $(2); do \
	  echo "grade: applying $$patch to $(1)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	@touch $(1)/applied
endef

# Write a copy's cases with its own generator and the options given, and
# read each back with its own model. A case written for another period than
# release 1.4's names it, so the model reads it back at that period.
define grade_cases
	@rm -f $(1)/cases.log
	@echo "grade: writing the cases of $(1) $(2)"
	@cd $(1) && python3 model/gen_cases.py $(2) > cases.log.new 2>&1 || { tail -n 20 cases.log.new; exit 1; }
	@cd $(1) && for case in tests/cases/*.case; do \
	  grep -q "wrote $$case$$" cases.log.new || { echo "grade: $$case of $(1) was not written by its generator"; exit 1; }; \
	done
	@cd $(1) && for case in tests/cases/*.case; do \
	  python3 model/pds_model.py $$case > model.log 2>&1 && tail -n 1 model.log | tee -a cases.log.new | grep -q '^MODEL OK' || { tail -n 5 model.log; exit 1; }; \
	done
	@rm -f $(1)/model.log
	@mv $(1)/cases.log.new $(1)/cases.log
	@grep -c '^MODEL OK' $(1)/cases.log | sed 's|^|grade: cases of $(1) read back by the model: |'
endef

.PHONY: grade-src

# The grade's RTL, bench, model and cases
grade-src: $(GRADE_SRC)/cases.log

$(GRADE_SRC)/applied.sha: $(ECO1_ORIGINALS) $(ECO4_PATCHES) $(GRADE_RTL_PATCHES) $(GRADE_BENCH_PATCHES) designs/pds_top_125.json FORCE
	$(hash_inputs)

$(GRADE_SRC)/applied: $(GRADE_SRC)/applied.sha
	$(call grade_copy,$(GRADE_SRC),$(ECO4_PATCHES) $(GRADE_RTL_PATCHES) $(GRADE_BENCH_PATCHES))

$(GRADE_SRC)/cases.log: $(GRADE_SRC)/applied
	$(call grade_cases,$(GRADE_SRC),--period-ns $(GRADE_PERIOD_NS))

# The copy's files come with its patches
$(GRADE_SRC)/rtl/%.sv: $(GRADE_SRC)/applied ;
$(GRADE_SRC)/tb/%.sv: $(GRADE_SRC)/applied ;

# The grade's levels through placement, with the lane's views from its placed
# database for the top
.PHONY: grade-place

grade-place:
	$(MAKE) --no-print-directory GRADE=125 place
	$(MAKE) --no-print-directory GRADE=125 LANE_VIEW_SOURCE=4_place views
	$(MAKE) --no-print-directory GRADE=125 LANE_VIEW_SOURCE=4_place top-place

# The grade's levels to GDS, their sign-off and the own checks
GRADE_LANE := $(BUILD_ROOT)/pds_lane_125
GRADE_TOP := $(BUILD_ROOT)/pds_top_125
GRADE_LANE_OUT := $(SIGNOFF_OUT)/pds_lane_125
GRADE_TOP_OUT := $(SIGNOFF_OUT)/pds_top_125

.PHONY: grade-lane grade-top signoff-lane-125 signoff-top-125 own-checks-125 signoff-2.0

grade-lane:
	$(MAKE) --no-print-directory GRADE=125 gds views THREADS=$(THREADS)

grade-top:
	$(MAKE) --no-print-directory GRADE=125 top-gds THREADS=$(THREADS)

signoff-lane-125:
	$(MAKE) --no-print-directory grade-src
	$(SIGNOFF) run signoff/pds_lane_125.toml --out $(GRADE_LANE_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-125:
	$(MAKE) --no-print-directory grade-src
	$(SIGNOFF) run signoff/pds_top_125.toml --out $(GRADE_TOP_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

GRADE_CHECK_VARS = GRADE=125 \
  LANE_NETLIST=$(GRADE_LANE)/final.v TOP_NETLIST=$(GRADE_TOP)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_125 \
  RESET_TOP_NETLIST=$(GRADE_TOP)/final.v RESET_LANE_NETLIST=$(GRADE_LANE)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_125 \
  RESET_PLUSARGS=+period_ns=8.0 \
  FLAT_TOP_OUT=$(GRADE_TOP_OUT) FLAT_LANE_OUT=$(GRADE_LANE_OUT) FLAT_DIR=$(BUILD_ROOT)/flat_125 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_125 FLAT_FUNC_SDC=constraints/pds_top_125.func.sdc \
  FLAT_LANE_CONFIG=signoff/pds_lane_125.toml CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_125 \
  UTILIZATION_ODB=$(GRADE_LANE)/4_place.odb CHANNELS_ODB=$(GRADE_TOP)/final.odb TM2_GDS=$(GRADE_TOP)/final.gds \
  NOTCH_GDS=$(GRADE_TOP)/final.gds NOTCH_ODB=$(GRADE_TOP)/final.odb \
  SLEW_LANE_ODB=$(GRADE_LANE)/final.odb SLEW_TOP_ODB=$(GRADE_TOP)/final.odb \
  SLEW_LANE_SDC="constraints/pds_lane_125.func.sdc constraints/pds_lane_125.scan.sdc" \
  SLEW_TOP_SDC="constraints/pds_top_125.func.sdc constraints/pds_top.scan.sdc" \
  IR_LANE_REPORT=$(GRADE_LANE_OUT)/report.json IR_TOP_REPORT=$(GRADE_TOP_OUT)/report.json

own-checks-125:
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(GRADE_CHECK_VARS)

# The grade alone, for trials: its lane, then the lane's sign-off beside the
# top's flow, the top's sign-off, and the own checks with the equivalence
# proof
signoff-2.0:
	$(MAKE) --no-print-directory grade-lane THREADS=$(THREADS)
	{ $(MAKE) --no-print-directory signoff-lane-125 THREADS=$(SIDE_THREADS) > $(BUILD_ROOT)/signoff-lane-125.log 2>&1; echo $$? > $(BUILD_ROOT)/signoff-lane-125.status; } & \
	$(MAKE) --no-print-directory grade-top THREADS=$(THREADS); top=$$?; wait; \
	lane=$$(cat $(BUILD_ROOT)/signoff-lane-125.status); tail -n 1 $(BUILD_ROOT)/signoff-lane-125.log; \
	[ $$top -eq 0 ] && [ $$lane -eq 0 ]
	$(MAKE) --no-print-directory signoff-top-125 THREADS=$(THREADS)
	$(MAKE) --no-print-directory own-checks-125 check-spares-125 grade-equiv THREADS=$(SIDE_THREADS)
