# Release 1.3: antenna jumpers on the routed top of release 1.2

TOP_ECO3 := $(BUILD_ROOT)/pds_top_eco3
ECO3_STEPS := flow/eco3/eco3.sh flow/eco3/nets.tcl flow/eco3/runs.tcl flow/eco3/wires.tcl flow/eco3/plan.py \
  flow/eco3/edit.tcl flow/eco3/jumpers.tcl flow/top/metal_drc.tcl flow/top/metal_final.tcl flow/eco2/rerouted.py
ECO3_LOG_LINES := '^(eco3|nets|runs|plan|jumpers|drc|final|rerouted|cells|nets|start nets|func|scan):|^\[ERROR|^Error'
ECO3_STRICT_INPUT := $(TOP_ECO3)/strict_input

.PHONY: eco3 signoff-top-eco3

eco3: $(TOP_ECO3)/final.gds

# The stricter check's named nets on the release 1.2 top. The check fails on
# exactly these nets, so its status is not the rule's: the rule needs the
# list, and fails if the list is missing or empty. The list is written into
# the stage's own folder, because release 1.2's own checks run the same check
# into pds_top_eco2/antenna_strict and empty that folder first.
$(ECO3_STRICT_INPUT)/named.tsv: $(TOP_ECO2)/final.gds $(TOP_ECO2)/final.odb $(LANE_ECO2)/final.odb \
  $(LAYOUT_CHECKS)/antenna_strict.py $(LAYOUT_CHECKS)/antenna_gates.tcl
	-$(MAKE) --no-print-directory check-antenna-strict THREADS=$(THREADS) ANTENNA_GDS=$(TOP_ECO2)/final.gds \
	  ANTENNA_TOP_ODB=$(TOP_ECO2)/final.odb ANTENNA_LANE_ODB=$(LANE_ECO2)/final.odb ANTENNA_DIR=$(ECO3_STRICT_INPUT)
	@test $$(wc -l < $@) -gt 1 || { echo "make: $@ names no net"; exit 1; }

# Jumpers on the release 1.2 top
$(TOP_ECO3)/final.sha: $(TOP_ECO2)/final.odb $(TOP_ECO2)/final.def $(TOP_ECO2)/final.gds $(ECO3_STRICT_INPUT)/named.tsv \
  $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(ECO3_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(TOP_ECO3)/final.odb: $(TOP_ECO3)/final.sha
	@mkdir -p $(TOP_ECO3)/logs
	BUILD_DIR=$(TOP_ECO3) START_DIR=$(TOP_ECO2) ANTENNA_NAMED=$(ECO3_STRICT_INPUT)/named.tsv LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  THREADS=$(THREADS) flow/eco3/eco3.sh 2>&1 | tee $(TOP_ECO3)/logs/eco3.log | { grep --line-buffered -E $(ECO3_LOG_LINES) || true; }

# Assembled GDS, with release 1.2's spare lane
$(TOP_ECO3)/final_gds.sha: $(TOP_ECO3)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(TOP_ECO3)/final.gds: $(TOP_ECO3)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(TOP_ECO3)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(TOP_ECO3)/logs/eco3_stream.log)

# Sign-off of the repaired top
signoff-top-eco3: $(TOP_ECO3)/final.gds $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/pds_top_eco3.toml --out $(SIGNOFF_OUT)/pds_top_eco3 -j $(THREADS) $(SIGNOFF_FLAGS)

# Own checks of release 1.2 on the repaired top, with release 1.2's lane
ECO3_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(TOP_ECO3)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_eco3 \
  RESET_TOP_NETLIST=$(TOP_ECO3)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_eco3 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco3 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_eco3 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco3 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_eco3 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(TOP_ECO3)/final.odb TM2_GDS=$(TOP_ECO3)/final.gds \
  NOTCH_GDS=$(TOP_ECO3)/final.gds NOTCH_ODB=$(TOP_ECO3)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(TOP_ECO3)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_eco3/report.json \
  SPARES_TOP_ODB=$(TOP_ECO3)/final.odb

.PHONY: own-checks-eco3
own-checks-eco3: $(TOP_ECO3)/final.gds
	@failed=""; \
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(ECO3_CHECK_VARS) || failed="$$failed own-checks"; \
	for target in check-spares scan-flush-spare-cases flat-timing-spare-cases check-eco3-timing check-eco3-timing-cases \
	  check-eco3-paths check-eco3-paths-cases check-eco3-layers check-eco3-layers-cases eco3-ratios; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(ECO3_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.3 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.3 passed"

# Setup and hold of the repaired top against release 1.2 in each mode and
# corner, within 10 ps, and the same check seen to fail on a worse report
.PHONY: check-eco3-timing check-eco3-timing-cases
check-eco3-timing:
	python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_top_eco2/report.json $(SIGNOFF_OUT)/pds_top_eco3/report.json 0.010

check-eco3-timing-cases:
	@mkdir -p $(BUILD_ROOT)/eco3_cases
	python3 tests/cases/worse_timing_report.py $(SIGNOFF_OUT)/pds_top_eco2/report.json $(BUILD_ROOT)/eco3_cases/worse_top_report.json
	! python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_top_eco2/report.json $(BUILD_ROOT)/eco3_cases/worse_top_report.json 0.010
	@echo "check-eco3-timing-cases: the check fails the worse top report"

# The worst setup and hold path through each repaired net, before and after,
# at every mode and corner with each top's sign-off parasitics
ECO3_PATHS := $(TOP_ECO3)/net_paths
ECO3_PATH_SESSION = echo "make: paths through the repaired nets, $$0 $$1 $$2"; \
  CORNER=$$2 MODE=$$1 LANE_VIEWS=$(LANE_ECO2_VIEWS) ODB=$(BUILD_ROOT)/$$3/final.odb \
  SPEF=$$(ls $(SIGNOFF_OUT)/$$3/parasitics/$${2}_*.spef) NETS=$(TOP_ECO3)/eco/jumpers.tsv OUT=$(ECO3_PATHS)/$$0_$$1_$$2.tsv \
  openroad -no_init -no_splash -threads 1 -exit flow/eco3/net_paths.tcl > $(ECO3_PATHS)/$$0_$$1_$$2.log 2>&1 \
  || { tail -n 5 $(ECO3_PATHS)/$$0_$$1_$$2.log; exit 1; }

.PHONY: check-eco3-paths
check-eco3-paths:
	@mkdir -p $(ECO3_PATHS)
	@rm -f $(ECO3_PATHS)/*.tsv
	for side in before:pds_top_eco2 after:pds_top_eco3; do for mode in func scan; do for corner in slow typ fast; do \
	  echo $${side%%:*} $$mode $$corner $${side##*:}; done; done; done | xargs -n 4 -P $(THREADS) sh -c '$(ECO3_PATH_SESSION)'
	python3 flow/eco3/net_paths.py --dir $(ECO3_PATHS) --limit-ns 0.010 --report $(TOP_ECO3)/reports/eco3_paths.rpt

# Routed picture of the repaired top with its jumpers marked
runs/pds_top_eco3_route.png: $(TOP_ECO3)/final.odb flow/top_picture.py
	klayout -zz -r flow/top_picture.py -rd def_file=$(TOP_ECO3)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) -rd mark_windows=$(TOP_ECO3)/reports/eco3_jumpers.tsv -rd width=800 -rd height=400

# Hand-off of release 1.3: the repaired top's GDS, netlists, SPEF and flat
# timing, release 1.2's spare lane views and both spare maps, with its own
# clock entry table compared with no guide
$(TOP_ECO3)/spare_map.tsv: $(TOP_ECO3)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

.PHONY: handoff-1.3
handoff-1.3: $(LANE_ECO2)/spare_map.tsv $(TOP_ECO3)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.3 HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(TOP_ECO3) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco3 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_eco3 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco3 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco3 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(TOP_ECO3)/spare_map.tsv \
	    reports/antenna_jumpers.tsv=$(TOP_ECO3)/reports/eco3_jumpers.tsv"

# Per-layer antenna ratios of the listed nets on the release 1.2 and 1.3
# tops, with each lane input's own share on the lane's GDS alone. Every net
# that got a jumper must read under 200; the others are printed.
ECO3_RATIOS := $(TOP_ECO3)/antenna_ratios
ECO3_RATIO_THREADS = $(shell expr \( $(THREADS) + 2 \) / 3)
ECO3_RATIO_VARS = RATIOS_TOPCELL=pds_top RATIOS_LANE_ODB=$(LANE_ECO2)/final.odb RATIOS_NETS=$(TOP_ECO3)/eco/nets.tsv

.PHONY: eco3-ratios
eco3-ratios:
	@echo "eco3-ratios: the stricter deck on the release 1.2 top, the release 1.3 top and the lane, side by side"
	@$(MAKE) --no-print-directory antenna-ratios THREADS=$(ECO3_RATIO_THREADS) $(ECO3_RATIO_VARS) RATIOS_GDS=$(TOP_ECO2)/final.gds \
	  RATIOS_TOP_ODB=$(TOP_ECO2)/final.odb RATIOS_DIR=$(ECO3_RATIOS)/before > $(ECO3_RATIOS)_before.log 2>&1 & \
	$(MAKE) --no-print-directory antenna-ratios THREADS=$(ECO3_RATIO_THREADS) $(ECO3_RATIO_VARS) RATIOS_GDS=$(TOP_ECO3)/final.gds \
	  RATIOS_TOP_ODB=$(TOP_ECO3)/final.odb RATIOS_DIR=$(ECO3_RATIOS)/after > $(ECO3_RATIOS)_after.log 2>&1 & \
	$(MAKE) --no-print-directory antenna-ratios-lane THREADS=$(ECO3_RATIO_THREADS) $(ECO3_RATIO_VARS) \
	  RATIOS_DIR=$(ECO3_RATIOS)/lane_run RATIOS_LANE_DIR=$(ECO3_RATIOS)/lane > $(ECO3_RATIOS)_lane.log 2>&1 & \
	wait
	@for side in before after lane; do \
	  test -s $(ECO3_RATIOS)/$$side/named.tsv || { tail -n 5 $(ECO3_RATIOS)_$$side.log; echo "eco3-ratios: FAIL, no ratios of the $$side run"; exit 1; }; \
	done
	$(STREAM) flow/eco3/ratio_table.py --nets $(TOP_ECO3)/eco/nets.tsv --before $(ECO3_RATIOS)/before/named.tsv \
	  --after $(ECO3_RATIOS)/after/named.tsv --lane $(ECO3_RATIOS)/lane/named.tsv --require-under 200 \
	  --repaired $(TOP_ECO3)/eco/edited_nets.txt --out $(TOP_ECO3)/reports/eco3_ratios.rpt --tsv $(TOP_ECO3)/reports/eco3_ratios.tsv

# The path comparison fails an after side whose paths lost 20 ps
.PHONY: check-eco3-paths-cases
check-eco3-paths-cases:
	@mkdir -p $(BUILD_ROOT)/eco3_cases/paths
	@rm -f $(BUILD_ROOT)/eco3_cases/paths/*.tsv
	@for table in $(ECO3_PATHS)/before_*.tsv; do \
	  cp $$table $(BUILD_ROOT)/eco3_cases/paths/; \
	  awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 { $$5 = sprintf("%.4f", $$5 - 0.020) } { print }' $$table \
	    > $(BUILD_ROOT)/eco3_cases/paths/after_$${table##*/before_}; \
	done
	! python3 flow/eco3/net_paths.py --dir $(BUILD_ROOT)/eco3_cases/paths --limit-ns 0.010 \
	  --report $(BUILD_ROOT)/eco3_cases/paths/report.rpt
	@echo "check-eco3-paths-cases: the comparison fails paths that lost 20 ps"
