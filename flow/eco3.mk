# Release 1.3: antenna jumpers on the routed top of release 1.2

TOP_ECO3 := $(BUILD_ROOT)/pds_top_eco3
ECO3_STEPS := flow/eco3/eco3.sh flow/eco3/nets.tcl flow/eco3/runs.tcl flow/eco3/wires.tcl flow/eco3/plan.py \
  flow/eco3/edit.tcl flow/eco3/jumpers.tcl flow/eco3/drc.tcl flow/eco3/final.tcl flow/eco2/rerouted.py
ECO3_LOG_LINES := '^(eco3|nets|runs|plan|jumpers|drc|final|rerouted|cells|nets|start nets|func|scan):|^\[ERROR|^Error'
ECO2_ANTENNA := $(TOP_ECO2)/antenna_strict

.PHONY: eco3 signoff-top-eco3

eco3: $(TOP_ECO3)/final.gds

# The stricter check's named nets on the release 1.2 top. The check fails on
# exactly these nets, so its status is not the rule's: the rule needs the
# list, and fails if the list is missing or empty.
$(ECO2_ANTENNA)/named.tsv: $(TOP_ECO2)/final.gds $(TOP_ECO2)/final.odb $(LANE_ECO2)/final.odb \
  $(LAYOUT_CHECKS)/antenna_strict.py $(LAYOUT_CHECKS)/antenna_gates.tcl
	-$(MAKE) --no-print-directory check-antenna-strict THREADS=$(THREADS) ANTENNA_GDS=$(TOP_ECO2)/final.gds \
	  ANTENNA_TOP_ODB=$(TOP_ECO2)/final.odb ANTENNA_LANE_ODB=$(LANE_ECO2)/final.odb ANTENNA_DIR=$(ECO2_ANTENNA)
	@test $$(wc -l < $@) -gt 1 || { echo "make: $@ names no net"; exit 1; }

# Jumpers on the release 1.2 top
$(TOP_ECO3)/final.sha: $(TOP_ECO2)/final.odb $(TOP_ECO2)/final.def $(TOP_ECO2)/final.gds $(ECO2_ANTENNA)/named.tsv \
  $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(ECO3_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(TOP_ECO3)/final.odb: $(TOP_ECO3)/final.sha
	@mkdir -p $(TOP_ECO3)/logs
	BUILD_DIR=$(TOP_ECO3) START_DIR=$(TOP_ECO2) ANTENNA_NAMED=$(ECO2_ANTENNA)/named.tsv LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  THREADS=$(THREADS) flow/eco3/eco3.sh 2>&1 | tee $(TOP_ECO3)/logs/eco3.log | { grep --line-buffered -E $(ECO3_LOG_LINES) || true; }

# Assembled GDS, with release 1.2's spare lane
$(TOP_ECO3)/final_gds.sha: $(TOP_ECO3)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(TOP_ECO3)/final.gds: $(TOP_ECO3)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(TOP_ECO3)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(TOP_ECO3)/logs/eco3_stream.log)

# Sign-off of the repaired top
signoff-top-eco3: $(TOP_ECO3)/final.gds $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/pds_top_eco3.toml --out $(SIGNOFF_OUT)/pds_top_eco3 -j $(THREADS) $(SIGNOFF_FLAGS)
