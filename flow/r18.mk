# Release 1.8: a diode beside each input of a lane and beside each gate that
# a lane drives, on release 1.7's placed top, and the whole top routed again
# by release 1.5's route and hold ECO stages. The RTL, bench and synthesis
# are release 1.7's.

R18 := $(BUILD_ROOT)/pds_top_r18

# A diode on the same net within this distance of a pin, along x and y,
# counts as beside it
R18_BESIDE_UM := 10

# Release 1.5's route, route check and hold ECO stages (flow/top.mk) in the
# release's folder, on the spare lane's views, from the database with the
# diodes. The database is made by this file's rule, never by top.mk's.
R18_MAKE = $(MAKE) --no-print-directory GRADE=r15 TOP=$(R18) LANE_VIEWS=$(LANE_ECO2_VIEWS) TOP_LANE_GDS=$(LANE_ECO2)/final.gds \
  -o $(R18)/6_groute.odb $(addprefix -o ,$(R15_LANE_FILES)) THREADS=$(THREADS)

.PHONY: r18-top r18-layout r18-final
r18-top: r17-top
	$(MAKE) --no-print-directory r18-layout THREADS=$(THREADS)

r18-layout: $(R18)/6_groute.odb
	$(R18_MAKE) top-eco
	$(MAKE) --no-print-directory r18-final THREADS=$(THREADS)

r18-final: $(R18)/final.gds

# The rules below are this make's own, and are left out of the sub-make that
# runs top.mk's stages in the same folder
ifneq ($(TOP),$(R18))

# The diodes on release 1.7's final database, every wire out. The top is
# made by r17-top first, and this make takes it as it stands.
$(R18)/6_groute.sha: $(R17)/final.odb flow/platform.tcl flow/checks.tcl flow/r18/diodes.tcl flow/r18/targets.tcl FORCE
	$(hash_inputs)

$(R18)/6_groute.odb: $(R18)/6_groute.sha
	@mkdir -p $(R18)/logs
	BUILD_DIR=$(R18) START_ODB=$(R17)/final.odb BESIDE_UM=$(R18_BESIDE_UM) $(OPENROAD) flow/r18/diodes.tcl 2>&1 \
	  | tee $(R18)/logs/6_diodes.log | { grep --line-buffered -E '^(edit|check|platform):|^\[ERROR|^Error' || true; }

# The final database after the hold ECO, its cells compared with release
# 1.7's, and the ECO's timing of every mode and corner
$(R18)/final.sha: $(R18)/7_1_eco.odb $(R17)/final.odb flow/platform.tcl flow/r18/final.tcl FORCE
	$(hash_inputs)

$(R18)/final.odb: $(R18)/final.sha
	$(call run_logged,BUILD_DIR=$(R18) START_ODB=$(R17)/final.odb $(OPENROAD) flow/r18/final.tcl,$(R18)/logs/8_final.log)
	@cat $(R18)/reports/7_1_eco.rpt
	@grep -q '^endpoints short of hold: 0$$' $(R18)/reports/7_1_eco.rpt || { echo "make: release 1.8's top misses hold"; exit 1; }
	@! awk '/: setup / { if ($$4 + 0 < 0) bad = 1 } END { exit !bad }' $(R18)/reports/7_1_eco.rpt || { echo "make: release 1.8's top misses setup"; exit 1; }

# Assembled GDS, with release 1.2's spare lane
$(R18)/final_gds.sha: $(R18)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(R18)/final.gds: $(R18)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(R18)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(R18)/logs/8_stream.log)

endif

# A diode on the net of each lane input and each gate that a lane drives,
# on the final database, with each pin's distance to the nearest. The cases
# run it on release 1.7's top, which has no diode at the lanes' inputs,
# where it must fail.
LANE_DIODES_ODB ?= $(R18)/final.odb
.PHONY: check-lane-diodes check-lane-diodes-cases
check-lane-diodes:
	DIODES_ODB=$(LANE_DIODES_ODB) $(OPENROAD) flow/r18/check_diodes.tcl

check-lane-diodes-cases:
	@mkdir -p $(R18)/cases
	! DIODES_ODB=$(R17)/final.odb $(OPENROAD) flow/r18/check_diodes.tcl > $(R18)/cases/r17.log 2>&1
	grep -q '^check_diodes: FAIL, [0-9]* of [0-9]* pins have no diode on their net' $(R18)/cases/r17.log
	@grep '^check_diodes: FAIL' $(R18)/cases/r17.log
	@echo "check-lane-diodes-cases: PASS, release 1.7's top fails the check"

# Sign-off of the release's top, with the spare lane's views and release
# 1.7's RTL and synthesis
.PHONY: signoff-top-r18
signoff-top-r18: r17-src
	$(SIGNOFF) run signoff/pds_top_r18.toml --out $(SIGNOFF_OUT)/pds_top_r18 -j $(THREADS) $(SIGNOFF_FLAGS)

# Own checks of release 1.8 on the spare lane and the release's top; a
# subset may be named in R18_OWN_CHECKS
R18_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(R18)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_r18 \
  RESET_TOP_NETLIST=$(R18)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_r18 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r18 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_r18 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_r18 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_r18 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(R18)/final.odb TM2_GDS=$(R18)/final.gds \
  NOTCH_GDS=$(R18)/final.gds NOTCH_ODB=$(R18)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(R18)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  SLEW_TOP_SDC="constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc" FLAT_FUNC_SDC=constraints/pds_top_r15.func.sdc \
  FLAT_ASYNC_INPUTS=axi_aresetn FLAT_ASYNC_STAGES=u_clocks.axi_reset_taken \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_r18/report.json \
  CROSSING_RTL=$(R17_SRC)/rtl CROSSING_DIR=$(BUILD_ROOT)/reset-crossing-r18 \
  CLEAR_TOP=$(R18) CLEAR_LEVEL=pds_top_r18 LANE_DIODES_ODB=$(R18)/final.odb

.PHONY: own-checks-r18 check-spares-r18
R18_OWN_CHECKS ?= scan-flush reset-sim flat-timing check-clock-arrival check-utilization check-channels check-tm2 check-notch \
  check-clock-slew check-ir check-antenna-strict check-antenna-strict-cases check-spares-r18 \
  check-reset-crossing check-reset-crossing-cases check-core-clear check-core-clear-cases \
  check-lane-diodes check-lane-diodes-cases

own-checks-r18: r18-top r17-src
	@failed=""; \
	for target in $(R18_OWN_CHECKS); do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(R18_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.8 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.8 passed"

# Spares of the spare lane against release 1.2's list, and of the release's
# top against the grid they were placed on, with the buffers that release
# 1.6 used
check-spares-r18:
	$(spares_no_limits)
	SPARES_ODB=$(LANE_ECO2)/final.odb SPARE_BEYOND=$(SPARES_BEYOND) $(OPENROAD) $(SPARES)/check_spares.tcl
	SPARES_ODB=$(R18)/final.odb SPARE_BEYOND=/dev/null SPARE_GRADE=$(SPARES_125_GRADE) SPARE_USED=$(R16)/reports/r16_spares.tsv \
	  $(OPENROAD) $(SPARES)/check_spares.tcl

# Hand-off of release 1.8: the release's top with its constraints, GDS,
# netlists, SPEF and flat timing, release 1.2's spare lane views, both spare
# maps, the buffers that release 1.6 used and the specification. Its clock
# entry table stays in its doc/, since the top's clock is routed anew.
$(R18)/spare_map.tsv: $(R18)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

.PHONY: handoff
handoff: $(LANE_ECO2)/spare_map.tsv $(R18)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(R18) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r18 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_r18 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) HANDOFF_TOP_FUNC_SDC=constraints/pds_top_r15.func.sdc \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r18 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_r18 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(R18)/spare_map.tsv \
	    reports/status_reset_spares.tsv=$(R16)/reports/r16_spares.tsv doc/interface.rst=doc/interface.rst"

# Routed picture of the release's top, the diodes at the lanes' edges marked
runs/pds_top_r18_route.png: $(R18)/final.odb flow/top_picture.py
	awk -F'\t' 'NR > 1 && $$1 != "-" { print $$1 }' $(R18)/reports/r18_diodes.tsv > $(R18)/reports/r18_marked_cells.txt
	klayout -zz -r flow/top_picture.py -rd def_file=$(R18)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) \
	  -rd mark_file=$(R18)/reports/r18_marked_cells.txt -rd mark_title="diodes at the lanes' edges" -rd width=800 -rd height=400
