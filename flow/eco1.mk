# Release 1.1: the SLVERR ECO on the routed top of release 1.0

ECO1 := $(BUILD_ROOT)/pds_top_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)

.PHONY: eco1-src eco1

eco1-src: $(ECO1_SRC)/applied

# Copy the release's RTL, testbench, model and cases, and apply the patches
$(ECO1_SRC)/applied.sha: $(ECO1_ORIGINALS) $(ECO1_PATCHES) FORCE
	$(hash_inputs)

$(ECO1_SRC)/applied: $(ECO1_SRC)/applied.sha
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests
	@mkdir -p $(ECO1_SRC)/tests
	@cp -r rtl tb model $(ECO1_SRC)/
	@cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL with the release's script and settings
ECO1_JSON := designs/pds_top_eco1.json
ECO1_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_JSON))

$(ECO1)/1_synth.sha: flow/synth.tcl $(ECO1_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum flow/synth.tcl $(ECO1_RTL) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "make: inputs of $(@F) changed"; fi

$(ECO1)/1_synth.v: $(ECO1)/1_synth.sha
	$(call run_logged,DESIGN=pds_top RTL_FILES="--blackboxed-module pds_lane $(ECO1_RTL)" BUILD_DIR=$(ECO1) $(YOSYS) -c flow/synth.tcl,$(ECO1)/logs/1_synth.log)

# The ECO on the release's final database, with the lane's release views
ECO1_STEPS := flow/eco1/eco1.sh flow/eco1/cone.py flow/eco1/patch.tcl flow/eco1/legalize.tcl flow/eco1/route.tcl flow/eco1/hold.tcl flow/eco1/final.tcl

$(ECO1)/final.sha: $(ECO1)/1_synth.v $(TOP)/1_synth.v $(TOP)/final.odb $(LANE_VIEWS)/pds_lane_slow.lib $(LANE_VIEWS)/pds_lane_typ.lib $(LANE_VIEWS)/pds_lane_fast.lib flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(ECO1_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl constraints/pds_top.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(ECO1)/final.odb: $(ECO1)/final.sha
	@mkdir -p $(ECO1)/logs
	BUILD_DIR=$(ECO1) RELEASE_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) THREADS=$(THREADS) flow/eco1/eco1.sh 2>&1 | tee $(ECO1)/logs/eco1.log | { grep --line-buffered -E '^(eco1|eco_check|cone|patch|legalize|route|hold|final):|^\[ERROR|^Error' || true; }

# Assembled GDS, with the lane's release layout
$(ECO1)/final_gds.sha: $(ECO1)/final.odb flow/stream.py $(TOP_LEFS) $(TOP_GDS) FORCE
	$(hash_inputs)

$(ECO1)/final.gds: $(ECO1)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(ECO1)/final.def $@ "$(TOP_LEFS)" "$(TOP_GDS)",$(ECO1)/logs/eco1_stream.log)

eco1: $(ECO1)/final.gds

# Sign-off of the ECO and the own checks on its database
.PHONY: signoff-eco1 own-checks-eco1
signoff-eco1: $(ECO1)/final.gds $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/pds_top_eco1.toml --out $(SIGNOFF_OUT)/pds_top_eco1 -j $(THREADS) $(SIGNOFF_FLAGS)

ECO1_CHECK_VARS = TOP_NETLIST=$(ECO1)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_eco1 \
  RESET_TOP_NETLIST=$(ECO1)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_eco1 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco1 FLAT_DIR=$(BUILD_ROOT)/flat_eco1 SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco1 \
  CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_eco1 CHANNELS_ODB=$(ECO1)/final.odb TM2_GDS=$(ECO1)/final.gds \
  NOTCH_GDS=$(ECO1)/final.gds NOTCH_ODB=$(ECO1)/final.odb SLEW_TOP_ODB=$(ECO1)/final.odb \
  IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_eco1/report.json

own-checks-eco1: $(ECO1)/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(ECO1_CHECK_VARS) || failed="$$failed own-checks"; \
	for target in check-eco1-timing check-eco1-timing-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of the ECO failed:$$failed"; exit 1; fi; \
	echo "make: own checks of the ECO passed"

# Hand-off of release 1.1: the ECO's GDS, netlists, SPEF and flat timing,
# with the lane's release views. The guide's clock entry table is the
# current release's, so these hand-offs keep their own table and compare none.
.PHONY: handoff-1.1 handoff-1.0
handoff-1.1:
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.1 HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(ECO1) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco1 HANDOFF_FLAT=$(BUILD_ROOT)/flat_eco1 \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco1 SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco1

handoff-1.0:
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.0 HANDOFF_CLOCK_GUIDE=

# Routed picture of the ECO's top with its new cells marked
runs/pds_top_eco1_route.png: $(ECO1)/final.odb flow/top_picture.py
	klayout -zz -r flow/top_picture.py -rd def_file=$(ECO1)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_VIEWS)/pds_lane.lef) -rd mark_file=$(ECO1)/eco/added.txt -rd width=800 -rd height=400

# Setup and hold of the ECO against release 1.0 in each mode and corner,
# within 10 ps, and the same check seen to fail on a worse copy of the
# release's report
ECO1_RELEASE_REPORT ?= $(SIGNOFF_OUT)/pds_top/report.json
.PHONY: check-eco1-timing check-eco1-timing-cases
check-eco1-timing:
	python3 tests/eco1/timing_against_release.py $(ECO1_RELEASE_REPORT) $(SIGNOFF_OUT)/pds_top_eco1/report.json 0.010

check-eco1-timing-cases:
	@mkdir -p $(BUILD_ROOT)/eco1_cases
	python3 tests/cases/worse_timing_report.py $(ECO1_RELEASE_REPORT) $(BUILD_ROOT)/eco1_cases/worse_report.json
	! python3 tests/eco1/timing_against_release.py $(ECO1_RELEASE_REPORT) $(BUILD_ROOT)/eco1_cases/worse_report.json 0.010
	@echo "check-eco1-timing-cases: the check fails the worse report"
