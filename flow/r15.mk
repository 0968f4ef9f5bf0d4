# Release 1.5: the tracker and reset repair, in a new run of the top on the
# spare lane of release 1.2

R15 := $(BUILD_ROOT)/pds_top_r15
R15_SRC := $(R15)/src
R15_PATCHES := $(ECO4_PATCHES) $(sort $(wildcard eco/track/*.patch))
GRADE_CLOCK_PS_r15 := 8695
GRADE_TOP_ENV_r15 := SPARES=1

.PHONY: r15-src r15-place r15-top signoff-top-r15

# The release's RTL, bench, model and cases, with release 1.1's, release
# 1.4's and its own patches
r15-src: $(R15_SRC)/cases.log

$(R15_SRC)/applied.sha: $(ECO1_ORIGINALS) $(R15_PATCHES) FORCE
	$(hash_inputs)

$(R15_SRC)/applied: $(R15_SRC)/applied.sha
	$(call grade_copy,$(R15_SRC),$(R15_PATCHES))

$(R15_SRC)/cases.log: $(R15_SRC)/applied
	$(call grade_cases,$(R15_SRC),)

$(R15_SRC)/rtl/%.sv: $(R15_SRC)/applied ;
$(R15_SRC)/tb/%.sv: $(R15_SRC)/applied ;

# The top's stages on the spare lane's views. The lane's files are made by
# eco2-lane and eco2-views first, and the top's make takes them as they stand.
R15_LANE_FILES := $(LANE_ECO2_VIEWS)/pds_lane.lef \
  $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  $(LANE_ECO2_VIEWS)/pds_lane_slow_clock.tsv $(LANE_ECO2_VIEWS)/pds_lane_fast_clock.tsv $(LANE_ECO2)/final.gds
R15_MAKE = $(MAKE) --no-print-directory GRADE=r15 LANE_VIEWS=$(LANE_ECO2_VIEWS) TOP_LANE_GDS=$(LANE_ECO2)/final.gds \
  $(addprefix -o ,$(R15_LANE_FILES)) THREADS=$(THREADS)

r15-place: $(R15_SRC)/applied eco2-lane eco2-views
	$(R15_MAKE) top-place

r15-top: $(R15_SRC)/applied eco2-lane eco2-views
	$(R15_MAKE) top-gds

# Sign-off of the release's top, with the spare lane's views
signoff-top-r15: r15-src
	$(SIGNOFF) run signoff/pds_top_r15.toml --out $(SIGNOFF_OUT)/pds_top_r15 -j $(THREADS) $(SIGNOFF_FLAGS)

# Own checks of release 1.5 on the spare lane and the release's top
R15_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(R15)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_r15 \
  RESET_TOP_NETLIST=$(R15)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_r15 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r15 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_r15 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_r15 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_r15 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(R15)/final.odb TM2_GDS=$(R15)/final.gds \
  NOTCH_GDS=$(R15)/final.gds NOTCH_ODB=$(R15)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(R15)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_r15/report.json \
  CROSSING_RTL=$(R15_SRC)/rtl CROSSING_DIR=$(BUILD_ROOT)/reset-crossing-r15

.PHONY: own-checks-r15 check-spares-r15
own-checks-r15: $(R15)/final.gds r15-src
	@failed=""; \
	for target in scan-flush reset-sim flat-timing check-clock-arrival check-utilization check-channels check-tm2 check-notch \
	  check-clock-slew check-ir check-antenna-strict check-antenna-strict-cases check-spares-r15 \
	  check-reset-crossing check-reset-crossing-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(R15_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.5 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.5 passed"

# Spares of the spare lane against release 1.2's list, and of the release's
# top, which the flow places, against the grid they were placed on
check-spares-r15:
	$(spares_no_limits)
	SPARES_ODB=$(LANE_ECO2)/final.odb SPARE_BEYOND=$(SPARES_BEYOND) $(OPENROAD) $(SPARES)/check_spares.tcl
	SPARES_ODB=$(R15)/final.odb SPARE_BEYOND=/dev/null SPARE_GRADE=$(SPARES_125_GRADE) $(OPENROAD) $(SPARES)/check_spares.tcl

# The release's top through placement on the release lane's placed views,
# in a folder of its own, for CI
R15_CI_TOP := $(BUILD_ROOT)/pds_top_r15_place
R15_CI_VIEWS := $(BUILD_ROOT)/pds_lane/views
R15_CI_MAKE = $(MAKE) --no-print-directory GRADE=r15 TOP=$(R15_CI_TOP) LANE_VIEWS=$(R15_CI_VIEWS) \
  -o $(R15_CI_VIEWS)/pds_lane.lef -o $(R15_CI_VIEWS)/pds_lane_slow.lib THREADS=$(THREADS)

.PHONY: r15-ci-place r15-ci-floorplan
r15-ci-place: $(R15_SRC)/applied
	$(R15_CI_MAKE) top-place

r15-ci-floorplan: $(R15_SRC)/applied
	$(R15_CI_MAKE) check-top-floorplan
