# Release 1.6: the registers that an AXI read takes from the core cleared by
# the core reset as taken at core edges, in metal on release 1.5's routed top

R16 := $(BUILD_ROOT)/pds_top_r16
R16_SRC := $(R16)/src
R16_PATCHES := $(R15_PATCHES) $(sort $(wildcard eco/read/*.patch))

.PHONY: r16-src r16-top r16-layout signoff-top-r16

# The release's RTL, bench, model and cases, with the patches of releases
# 1.1, 1.4, 1.5 and its own
r16-src: $(R16_SRC)/cases.log

$(R16_SRC)/applied.sha: $(ECO1_ORIGINALS) $(R16_PATCHES) FORCE
	$(hash_inputs)

$(R16_SRC)/applied: $(R16_SRC)/applied.sha
	$(call grade_copy,$(R16_SRC),$(R16_PATCHES))

$(R16_SRC)/cases.log: $(R16_SRC)/applied
	$(call grade_cases,$(R16_SRC),)

$(R16_SRC)/rtl/%.sv: $(R16_SRC)/applied ;
$(R16_SRC)/tb/%.sv: $(R16_SRC)/applied ;

# Synthesis of the patched RTL, which sign-off compares the layout with
R16_JSON := designs/pds_top_r16.json
R16_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R16_JSON))

$(R16)/1_synth.sha: flow/synth.tcl $(R16_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum flow/synth.tcl $(R16_RTL) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "make: inputs of $(@F) changed"; fi

$(R16)/1_synth.v: $(R16)/1_synth.sha
	$(call run_logged,DESIGN=pds_top RTL_FILES="--blackboxed-module pds_lane $(R16_RTL)" BUILD_DIR=$(R16) $(YOSYS) -c flow/synth.tcl,$(R16)/logs/1_synth.log)

# The change on release 1.5's routed top, from its spare buffers. The top
# is made by r15-top first, and this make takes it as it stands.
R16_STEPS := flow/r16/r16.sh flow/r16/plan.tcl flow/r16/registers.tsv flow/eco4/route.py flow/eco4/route_detail.py \
  flow/eco4/assemble.py flow/eco4/edit.tcl flow/eco4/wires.py flow/top/metal_drc.tcl flow/top/metal_final.tcl \
  flow/eco4/antenna.tcl flow/eco2/rerouted.py
R16_LOG_LINES := '^(r16|plan|edit|route|route_detail|assemble|drc|final|antenna|rerouted|cells|nets|start nets|spares used|func|scan):|^  spare|^\[ERROR|^Error'

r16-top: r15-top r16-src
	$(MAKE) --no-print-directory r16-layout THREADS=$(THREADS)

r16-layout: $(R16)/final.gds $(R16)/1_synth.v

$(R16)/final.sha: $(R15)/final.odb $(R15)/final.def $(R15)/final.v \
  $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(R16_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(R16)/final.odb: $(R16)/final.sha
	@mkdir -p $(R16)/logs
	BUILD_DIR=$(R16) START_DIR=$(R15) LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  THREADS=$(THREADS) flow/r16/r16.sh 2>&1 | tee $(R16)/logs/r16.log | { grep --line-buffered -E $(R16_LOG_LINES) || true; }
	@test "$$(tail -n 1 $(R16)/logs/r16.log)" = "r16: wrote $(R16)/final.odb" || { echo "make: the change stopped"; exit 1; }

# Assembled GDS, with release 1.2's spare lane
$(R16)/final_gds.sha: $(R16)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(R16)/final.gds: $(R16)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(R16)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(R16)/logs/r16_stream.log)

# Sign-off of the release's top, with the spare lane's views
signoff-top-r16: r16-src
	$(SIGNOFF) run signoff/pds_top_r16.toml --out $(SIGNOFF_OUT)/pds_top_r16 -j $(THREADS) $(SIGNOFF_FLAGS)

# Own checks of release 1.6 on the spare lane and the release's top
R16_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(R16)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_r16 \
  RESET_TOP_NETLIST=$(R16)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_r16 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r16 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_r16 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_r16 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_r16 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(R16)/final.odb TM2_GDS=$(R16)/final.gds \
  NOTCH_GDS=$(R16)/final.gds NOTCH_ODB=$(R16)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(R16)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  SLEW_TOP_SDC="constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc" FLAT_FUNC_SDC=constraints/pds_top_r15.func.sdc \
  FLAT_ASYNC_INPUTS=axi_aresetn FLAT_ASYNC_STAGES=u_clocks.axi_reset_taken \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_r16/report.json \
  CROSSING_RTL=$(R16_SRC)/rtl CROSSING_DIR=$(BUILD_ROOT)/reset-crossing-r16

.PHONY: own-checks-r16 check-spares-r16
own-checks-r16: r16-top r16-src
	@failed=""; \
	for target in scan-flush reset-sim flat-timing check-clock-arrival check-utilization check-channels check-tm2 check-notch \
	  check-clock-slew check-ir check-antenna-strict check-antenna-strict-cases check-spares-r16 \
	  check-reset-crossing check-reset-crossing-cases check-status-clear check-status-clear-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(R16_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.6 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.6 passed"

# Spares of the spare lane against release 1.2's list, and of the release's
# top against the grid they were placed on, with the buffers that the change
# has used
check-spares-r16:
	$(spares_no_limits)
	SPARES_ODB=$(LANE_ECO2)/final.odb SPARE_BEYOND=$(SPARES_BEYOND) $(OPENROAD) $(SPARES)/check_spares.tcl
	SPARES_ODB=$(R16)/final.odb SPARE_BEYOND=/dev/null SPARE_GRADE=$(SPARES_125_GRADE) SPARE_USED=$(R16)/reports/r16_spares.tsv \
	  $(OPENROAD) $(SPARES)/check_spares.tcl

# Hand-off of release 1.6: the release's top with its constraints, GDS,
# netlists, SPEF and flat timing, release 1.2's spare lane views, both spare
# maps, the buffers that the change used and the specification. Its clock
# entry table, up to 3 ps off release 1.5's in the guide, stays in its doc/.
$(R16)/spare_map.tsv: $(R16)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

.PHONY: handoff-1.6
handoff-1.6: $(LANE_ECO2)/spare_map.tsv $(R16)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.6 HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(R16) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r16 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_r16 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) HANDOFF_TOP_FUNC_SDC=constraints/pds_top_r15.func.sdc \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r16 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_r16 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(R16)/spare_map.tsv \
	    reports/status_reset_spares.tsv=$(R16)/reports/r16_spares.tsv doc/interface.rst=doc/interface.rst"

# Routed picture of the release's top, the buffers of the change marked
runs/pds_top_r16_route.png: $(R16)/final.odb flow/top_picture.py
	klayout -zz -r flow/top_picture.py -rd def_file=$(R16)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) \
	  -rd mark_prefix=spare_ -rd mark_title="spare cells" -rd width=800 -rd height=400

# Paths through the clear of the registers that the change moved, from the
# taken reset into every register that captures them, in functional mode at
# each corner with sign-off's parasitics. The cases turn the clear arcs off,
# where no such path exists and the check must fail.
R16_CLEAR := $(R16)/clear_paths
R16_CLEAR_SESSION = echo "make: clear paths, func $$0"; \
  MODE=func CORNER=$$0 GRADE=r15 LANE_VIEWS=$(LANE_ECO2_VIEWS) CLEAR_ODB=$(R16)/final.odb CLEAR_ARCS=$(R16_CLEAR_ARCS) \
  CLEAR_SPEF=$$(ls $(SIGNOFF_OUT)/pds_top_r16/parasitics/$${0}_*.spef) CLEAR_OUT=$(R16_CLEAR)/$$0.tsv \
  openroad -no_init -no_splash -threads 1 -exit flow/r16/clear_paths.tcl > $(R16_CLEAR)/$$0.log 2>&1 \
  || { grep -E "^(clear_paths|Error)" $(R16_CLEAR)/$$0.log; exit 1; }; grep "^clear_paths:" $(R16_CLEAR)/$$0.log

.PHONY: check-status-clear check-status-clear-cases
check-status-clear: R16_CLEAR_ARCS = 1
check-status-clear:
	@rm -rf $(R16_CLEAR) && mkdir -p $(R16_CLEAR)
	printf '%s\n' slow typ fast | xargs -P 3 -n 1 sh -c '$(R16_CLEAR_SESSION)'
	@test "$$(cat $(R16_CLEAR)/*.tsv | wc -l)" -eq 6 || { echo "check-status-clear: FAIL, $$(cat $(R16_CLEAR)/*.tsv | wc -l) of 6 results"; exit 1; }
	@awk -F'\t' '$$4 + 0 < 0 { print "check-status-clear: FAIL, " $$1 " " $$2 " " $$3 " " $$4 " ns to " $$5; bad = 1 } END { exit bad }' $(R16_CLEAR)/*.tsv
	@echo "check-status-clear: PASS, every path through the moved clears meets setup and hold at the three corners"

check-status-clear-cases: R16_CLEAR_ARCS = 0
check-status-clear-cases: R16_CLEAR := $(R16)/clear_paths_cases
check-status-clear-cases:
	@rm -rf $(R16_CLEAR) && mkdir -p $(R16_CLEAR)
	! sh -c '$(R16_CLEAR_SESSION)' slow
	grep -q 'clear_paths: no setup path through the clear of 34 reset pins' $(R16_CLEAR)/slow.log
	@echo "check-status-clear-cases: PASS, with the clear arcs off the check finds no path and fails"
