# Release 1.5: the tracker and reset repair, in a new run of the top on the
# spare lane of release 1.2

R15 := $(BUILD_ROOT)/pds_top_r15
R15_SRC := $(R15)/src
R15_PATCHES := $(ECO4_PATCHES) $(sort $(wildcard eco/track/*.patch))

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
  SLEW_TOP_SDC="constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc" FLAT_FUNC_SDC=constraints/pds_top_r15.func.sdc \
  FLAT_ASYNC_INPUTS=axi_aresetn FLAT_ASYNC_STAGES=u_clocks.axi_reset_taken \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_r15/report.json \
  CROSSING_RTL=$(R15_SRC)/rtl CROSSING_DIR=$(BUILD_ROOT)/reset-crossing-r15

.PHONY: own-checks-r15 check-spares-r15
own-checks-r15: r15-top r15-src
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

# Release 1.5's bench on release 1.4's RTL. The tracker run must fail on the
# bench's register timing checks, and the other 11 runs must pass.
R15_BENCH_PATCHES := $(sort $(wildcard eco/track/*bench*.patch))
R15_CROSS := $(R15)/cross/bench_1_4_rtl

.PHONY: r15-bench-cases
r15-bench-cases:
	$(call grade_copy,$(R15_CROSS)/src,$(ECO4_PATCHES) $(R15_BENCH_PATCHES))
	$(call grade_cases,$(R15_CROSS)/src,)
	! THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) GRADE_DESIGN=designs/pds_top_r15.json GRADE_SOURCE=build/pds_top_r15/src \
	  flow/grade_cross.sh $(R15_CROSS)/src 8.695 | tee $(R15_CROSS).log
	grep -q 'test=tracker at 8.695 ns: FAIL' $(R15_CROSS).log
	grep -q 'tracker timing, .*: FAIL' $(R15_CROSS)/run/test=tracker.8.695.log
	test "$$(grep -c ' ns: PASS in' $(R15_CROSS).log)" -eq 11
	@grep 'tracker timing, .*: FAIL' $(R15_CROSS)/run/test=tracker.8.695.log | sed 's/^ */r15-bench-cases: /'
	@echo "r15-bench-cases: PASS, release 1.5's bench fails release 1.4's RTL on the tracker's register timing alone"

# Hand-off of release 1.5: the release's top with its constraints, GDS,
# netlists, SPEF and flat timing, release 1.2's spare lane views, both spare
# maps and the specification of this edition
$(R15)/spare_map.tsv: $(R15)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

.PHONY: handoff-1.5
handoff-1.5: $(LANE_ECO2)/spare_map.tsv $(R15)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.5 \
	  HANDOFF_TOP=$(R15) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r15 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_r15 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) HANDOFF_TOP_FUNC_SDC=constraints/pds_top_r15.func.sdc \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r15 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_r15 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(R15)/spare_map.tsv \
	    doc/interface.rst=doc/interface.rst"

# Routed picture of the release's top, its spare cells marked
runs/pds_top_r15_route.png: $(R15)/final.odb flow/top_picture.py
	klayout -zz -r flow/top_picture.py -rd def_file=$(R15)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) \
	  -rd mark_prefix=spare_ -rd mark_title="spare cells" -rd width=800 -rd height=400
