# Release 1.2: spare cells on the routed lane and top of release 1.1

LANE_ECO2 := $(BUILD_ROOT)/pds_lane_eco2
TOP_ECO2 := $(BUILD_ROOT)/pds_top_eco2
LANE_ECO2_VIEWS := $(LANE_ECO2)/views
ECO2_STEPS := flow/eco2/eco2.sh flow/eco2/spares.tcl flow/eco2/grid.tcl flow/eco2/group.tcl flow/eco2/place.tcl \
  flow/eco2/tie.tcl flow/eco2/route.tcl flow/eco2/final.tcl flow/eco2/rerouted.py
ECO2_LOG_LINES := '^(eco2|spares|place|tie|route|final|rerouted|groups|cells|nets|start nets|func|scan):|^\[ERROR|^Error'

.PHONY: eco2 eco2-lane eco2-top eco2-views eco2-liberty eco2-arc-causes

eco2: eco2-lane eco2-views eco2-liberty eco2-arc-causes eco2-top
eco2-lane: $(LANE_ECO2)/final.gds
eco2-views: $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib)
eco2-top: $(TOP_ECO2)/final.gds

# Spares in the released lane
$(LANE_ECO2)/final.sha: $(LANE)/final.odb $(LANE)/final.def flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(ECO2_STEPS) FORCE
	$(hash_inputs)

$(LANE_ECO2)/final.odb: $(LANE_ECO2)/final.sha
	@mkdir -p $(LANE_ECO2)/logs
	BUILD_DIR=$(LANE_ECO2) SPARE_LEVEL=lane START_DIR=$(LANE) THREADS=$(THREADS) flow/eco2/eco2.sh 2>&1 | tee $(LANE_ECO2)/logs/eco2.log | { grep --line-buffered -E $(ECO2_LOG_LINES) || true; }

$(LANE_ECO2)/final_gds.sha: $(LANE_ECO2)/final.odb flow/stream.py $(LANE_LEFS) $(LANE_GDS) FORCE
	$(hash_inputs)

$(LANE_ECO2)/final.gds: $(LANE_ECO2)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_lane $(LANE_ECO2)/final.def $@ "$(LANE_LEFS)" "$(LANE_GDS)",$(LANE_ECO2)/logs/eco2_stream.log)

# Views of the spare lane, each in a session of its own. The abstract blocks
# whole layers, so it must come out equal to the release lane's.
$(LANE_ECO2)/5_views.sha: $(LANE_ECO2)/final.odb flow/platform.tcl $(SRAM_LIBS) flow/lane/views.tcl constraints/pds_lane.func.sdc FORCE
	$(hash_inputs)

$(LANE_ECO2_VIEWS)/pds_lane.sdc: $(LANE_ECO2)/5_views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/pds_lane.func.sdc > $@

$(LANE_ECO2_VIEWS)/pds_lane.lef: $(LANE_ECO2)/5_views.sha $(LANE_VIEWS)/pds_lane.lef
	$(call run_logged,BUILD_DIR=$(LANE_ECO2) VIEW_SOURCE=final VIEW=abstract $(OPENROAD) flow/lane/views.tcl,$(LANE_ECO2)/logs/5_views_abstract.log)
	@cmp $@ $(LANE_VIEWS)/pds_lane.lef || { echo "make: the spare lane's abstract differs from the release lane's"; rm -f $@; exit 1; }
	@echo "make: the spare lane's abstract equals the release lane's"

$(LANE_ECO2_VIEWS)/pds_lane_%.lib: $(LANE_ECO2_VIEWS)/pds_lane.sdc
	$(call run_logged,BUILD_DIR=$(LANE_ECO2) VIEW_SOURCE=final VIEW=timing CORNER=$* $(OPENROAD) flow/lane/views.tcl,$(LANE_ECO2)/logs/5_views_$*.log)

$(LANE_ECO2_VIEWS)/pds_lane_%_clock.tsv: $(LANE_ECO2_VIEWS)/pds_lane_%.lib
	@test -s $@ || { echo "make: $@ is missing, the timing view's session writes it"; exit 1; }

# Timing views against the release lane's, arc by arc
eco2-liberty: $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib)
	python3 flow/eco2/compare_liberty.py --threshold-ns 0.001 --report $(LANE_ECO2)/reports/eco2_liberty.rpt \
	  $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/pds_lane_$(corner).lib:$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib)

# Each moved arc's worst path in both lanes, and the nets on it that the spare
# stage changed. The databases, views and reports are read as they stand and
# are not made prerequisites, because their rules would rerun the spare stage.
ARC_CAUSES_DIR := $(LANE_ECO2)/arc_causes
ARC_PATHS_SESSION := echo "make: arc paths of the $$0 lane at $$2"; \
  CORNER=$$2 LANE_DIR=$$1 ARCS=$(ARC_CAUSES_DIR)/arcs_$$2.tsv OUT=$(ARC_CAUSES_DIR)/paths_$$0_$$2.tsv \
  openroad -no_init -no_splash -threads 1 -exit flow/eco2/arc_paths.tcl > $(ARC_CAUSES_DIR)/paths_$$0_$$2.log 2>&1 \
  || { tail -n 5 $(ARC_CAUSES_DIR)/paths_$$0_$$2.log; exit 1; }

eco2-arc-causes:
	@mkdir -p $(ARC_CAUSES_DIR)
	@rm -f $(ARC_CAUSES_DIR)/arcs_*.tsv $(ARC_CAUSES_DIR)/paths_*.tsv $(LANE_ECO2)/reports/eco2_liberty_causes.rpt
	python3 flow/eco2/arc_causes.py arcs --liberty-report $(LANE_ECO2)/reports/eco2_liberty.rpt \
	  --corners $(LANE_CORNERS) --out-dir $(ARC_CAUSES_DIR)
	echo $(foreach corner,$(LANE_CORNERS),release $(LANE) $(corner) spare $(LANE_ECO2) $(corner)) | \
	  xargs -n 3 -P $(THREADS) sh -c '$(ARC_PATHS_SESSION)'
	python3 flow/eco2/arc_causes.py report --liberty-report $(LANE_ECO2)/reports/eco2_liberty.rpt \
	  --rerouted $(LANE_ECO2)/reports/eco2_rerouted.rpt --paths-dir $(ARC_CAUSES_DIR) \
	  --release-views $(LANE_VIEWS) --spare-views $(LANE_ECO2_VIEWS) --corners $(LANE_CORNERS) \
	  --out $(LANE_ECO2)/reports/eco2_liberty_causes.rpt

# The causes fail on an unreadable report line, a missing SPEF and an arc
# without a path; the comparison fails on a view whose pin lost its capacitance
.PHONY: eco2-arc-causes-cases
eco2-arc-causes-cases:
	@mkdir -p $(BUILD_ROOT)/eco2_cases/lane_without_spef/views
	@ln -sf $(abspath $(LANE)/final.odb) $(BUILD_ROOT)/eco2_cases/lane_without_spef/final.odb
	@ln -sf $(abspath $(LANE_VIEWS)/pds_lane.sdc) $(BUILD_ROOT)/eco2_cases/lane_without_spef/views/pds_lane.sdc
	! python3 flow/eco2/arc_causes.py arcs --liberty-report tests/cases/eco2_liberty_unreadable.rpt \
	  --corners slow --out-dir $(BUILD_ROOT)/eco2_cases
	! CORNER=slow LANE_DIR=$(BUILD_ROOT)/eco2_cases/lane_without_spef ARCS=tests/cases/eco2_arc_without_path.tsv \
	  OUT=$(BUILD_ROOT)/eco2_cases/paths_without_spef.tsv $(OPENROAD) flow/eco2/arc_paths.tcl
	! CORNER=slow LANE_DIR=$(LANE) ARCS=tests/cases/eco2_arc_without_path.tsv \
	  OUT=$(BUILD_ROOT)/eco2_cases/paths_without_path.tsv $(OPENROAD) flow/eco2/arc_paths.tcl
	awk '/pin\("rd_data\[30\]"\)/ {drop = 1} drop && /capacitance :/ {drop = 0; next} {print}' \
	  $(LANE_VIEWS)/pds_lane_slow.lib > $(BUILD_ROOT)/eco2_cases/pds_lane_slow_without_cap.lib
	! cmp -s $(LANE_VIEWS)/pds_lane_slow.lib $(BUILD_ROOT)/eco2_cases/pds_lane_slow_without_cap.lib
	! python3 flow/eco2/compare_liberty.py --report $(BUILD_ROOT)/eco2_cases/liberty_without_cap.rpt \
	  $(LANE_VIEWS)/pds_lane_slow.lib:$(BUILD_ROOT)/eco2_cases/pds_lane_slow_without_cap.lib
	@echo "eco2-arc-causes-cases: the causes fail all three bad inputs, the comparison a view without a pin's capacitance"

# Spares in the released top, with the spare lane's views
$(TOP_ECO2)/final.sha: $(ECO1)/final.odb $(ECO1)/final.def $(LANE_ECO2_VIEWS)/pds_lane.lef \
  $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib $(LANE_ECO2_VIEWS)/pds_lane_$(corner)_clock.tsv) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(ECO2_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(TOP_ECO2)/final.odb: $(TOP_ECO2)/final.sha
	@mkdir -p $(TOP_ECO2)/logs
	BUILD_DIR=$(TOP_ECO2) SPARE_LEVEL=top START_DIR=$(ECO1) LANE_VIEWS=$(LANE_ECO2_VIEWS) THREADS=$(THREADS) flow/eco2/eco2.sh 2>&1 | tee $(TOP_ECO2)/logs/eco2.log | { grep --line-buffered -E $(ECO2_LOG_LINES) || true; }

# Assembled GDS, with the spare lane's layout
TOP_ECO2_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_ECO2_VIEWS)/pds_lane.lef
TOP_ECO2_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(LANE_ECO2)/final.gds

$(TOP_ECO2)/final_gds.sha: $(TOP_ECO2)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(TOP_ECO2)/final.gds: $(TOP_ECO2)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(TOP_ECO2)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(TOP_ECO2)/logs/eco2_stream.log)

# Sign-off of both spare levels
.PHONY: signoff-lane-eco2 signoff-top-eco2 own-checks-eco2
signoff-lane-eco2: $(LANE_ECO2)/final.gds eco2-views
	$(SIGNOFF) run signoff/pds_lane_eco2.toml --out $(SIGNOFF_OUT)/pds_lane_eco2 -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top-eco2: $(TOP_ECO2)/final.gds $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/pds_top_eco2.toml --out $(SIGNOFF_OUT)/pds_top_eco2 -j $(THREADS) $(SIGNOFF_FLAGS)

# Own checks on the databases of release 1.2
ECO2_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(TOP_ECO2)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_eco2 \
  RESET_TOP_NETLIST=$(TOP_ECO2)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_eco2 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco2 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_eco2 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco2 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_eco2 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(TOP_ECO2)/final.odb TM2_GDS=$(TOP_ECO2)/final.gds \
  NOTCH_GDS=$(TOP_ECO2)/final.gds NOTCH_ODB=$(TOP_ECO2)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(TOP_ECO2)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_eco2/report.json

own-checks-eco2: $(LANE_ECO2)/final.odb $(TOP_ECO2)/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(ECO2_CHECK_VARS) || failed="$$failed own-checks"; \
	for target in check-spares check-spares-cases scan-flush-spare-cases flat-timing-spare-cases check-eco2-timing check-eco2-timing-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(ECO2_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.2 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.2 passed"

# Setup and hold of both spare levels against release 1.1 in each mode and
# corner, within 10 ps, and the same check seen to fail on a worse report
.PHONY: check-eco2-timing check-eco2-timing-cases
check-eco2-timing:
	python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_lane/report.json $(SIGNOFF_OUT)/pds_lane_eco2/report.json 0.010
	python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_top_eco1/report.json $(SIGNOFF_OUT)/pds_top_eco2/report.json 0.010

check-eco2-timing-cases:
	@mkdir -p $(BUILD_ROOT)/eco2_cases
	python3 tests/cases/worse_timing_report.py $(SIGNOFF_OUT)/pds_lane/report.json $(BUILD_ROOT)/eco2_cases/worse_lane_report.json
	! python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_lane/report.json $(BUILD_ROOT)/eco2_cases/worse_lane_report.json 0.010
	@echo "check-eco2-timing-cases: the check fails the worse lane report"

# Routed pictures of both spare levels with their groups marked
runs/pds_lane_eco2_route.png: $(LANE_ECO2)/final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(LANE_ECO2)/final.def -rd png_file=$@ -rd extra_lefs= -rd mark_prefix=spare_ -rd width=800 -rd height=508

runs/pds_top_eco2_route.png: $(TOP_ECO2)/final.odb flow/top_picture.py
	klayout -zz -r flow/top_picture.py -rd def_file=$(TOP_ECO2)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) -rd mark_prefix=spare_ -rd width=800 -rd height=400

# Spare maps for the hand-off
$(LANE_ECO2)/spare_map.tsv: $(LANE_ECO2)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

$(TOP_ECO2)/spare_map.tsv: $(TOP_ECO2)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

# Hand-off of release 1.2: the spare top's GDS, netlists, SPEF and flat
# timing, the spare lane's views and both spare maps, with its own clock
# entry table compared with no guide
.PHONY: handoff-1.2
handoff-1.2: $(LANE_ECO2)/spare_map.tsv $(TOP_ECO2)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.2 HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(TOP_ECO2) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco2 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_eco2 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco2 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco2 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(TOP_ECO2)/spare_map.tsv"

# Releases 1.0 to 1.4 as rebuilt, byte for byte against the databases,
# layouts and lane views of the release 1.1 to 1.4 runs (the digest lists
# were written by sha256sum in each run's build folder), and the same check
# seen to fail on a list with one digest changed
.PHONY: check-rebuilt check-rebuilt-cases
check-rebuilt:
	cd $(BUILD_ROOT) && sha256sum --check $(CURDIR)/runs/release_1_1.sha256 $(CURDIR)/runs/release_1_2.sha256 $(CURDIR)/runs/release_1_3.sha256 $(CURDIR)/runs/release_1_4.sha256

# The lanes alone, for a run that builds no top of releases 1.0 to 1.4
.PHONY: check-rebuilt-lanes
check-rebuilt-lanes:
	cd $(BUILD_ROOT) && grep -h ' pds_lane' $(CURDIR)/runs/release_1_1.sha256 $(CURDIR)/runs/release_1_2.sha256 | sha256sum --check

check-rebuilt-cases:
	@mkdir -p $(BUILD_ROOT)/rebuilt_cases
	sed '1s/^./0/; 1s/^00/11/' runs/release_1_1.sha256 > $(BUILD_ROOT)/rebuilt_cases/changed.sha256
	! (cd $(BUILD_ROOT) && sha256sum --check --quiet $(CURDIR)/$(BUILD_ROOT)/rebuilt_cases/changed.sha256)
	@echo "check-rebuilt-cases: the check fails a list with one digest changed"
