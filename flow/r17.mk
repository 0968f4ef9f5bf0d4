# Release 1.7: the core reset taken at core edges, its assertion as well as
# its release, in metal on release 1.6's routed top

R17 := $(BUILD_ROOT)/pds_top_r17
R17_SRC := $(R17)/src
R17_PATCHES := $(R16_PATCHES) $(sort $(wildcard eco/taken/*.patch))

.PHONY: r17-src

# The release's RTL, bench, model and cases, with the patches of releases
# 1.1, 1.4, 1.5, 1.6 and its own
r17-src: $(R17_SRC)/cases.log

$(R17_SRC)/applied.sha: $(ECO1_ORIGINALS) $(R17_PATCHES) FORCE
	$(hash_inputs)

$(R17_SRC)/applied: $(R17_SRC)/applied.sha
	$(call grade_copy,$(R17_SRC),$(R17_PATCHES))

$(R17_SRC)/cases.log: $(R17_SRC)/applied
	$(call grade_cases,$(R17_SRC),)

$(R17_SRC)/rtl/%.sv: $(R17_SRC)/applied ;
$(R17_SRC)/tb/%.sv: $(R17_SRC)/applied ;

# Release 1.7's bench on release 1.6's RTL, which clears the core at the
# fall of core_rst_n. The four runs with a core reset after the power-on one
# must fail, each error on an output cleared before the reset may act, and
# the other 8 runs must pass.
R17_BENCH_PATCHES := $(sort $(wildcard eco/taken/*bench*.patch eco/taken/*model*.patch))
R17_CROSS := $(R17)/cross/bench_1_6_rtl
R17_CROSS_FAILS := tracker config reset_core reset_min

.PHONY: r17-bench-cases
r17-bench-cases:
	$(call grade_copy,$(R17_CROSS)/src,$(R16_PATCHES) $(R17_BENCH_PATCHES))
	$(call grade_cases,$(R17_CROSS)/src,)
	! THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) GRADE_DESIGN=designs/pds_top_r16.json GRADE_SOURCE=build/pds_top_r16/src \
	  flow/grade_cross.sh $(R17_CROSS)/src 8.695 | tee $(R17_CROSS).log
	for run in $(R17_CROSS_FAILS); do \
	  grep -q "test=$$run at 8.695 ns: FAIL" $(R17_CROSS).log || exit 1; \
	  grep -q '^ERROR.*before the reset may act' $(R17_CROSS)/run/test=$$run.8.695.log || exit 1; \
	  ! grep '^ERROR' $(R17_CROSS)/run/test=$$run.8.695.log | grep -v 'before the reset may act' || exit 1; \
	done
	test "$$(grep -c ' ns: PASS in' $(R17_CROSS).log)" -eq 8
	@for run in $(R17_CROSS_FAILS); do \
	  grep -m 1 '^ERROR' $(R17_CROSS)/run/test=$$run.8.695.log | sed "s/^/r17-bench-cases: $$run: /"; \
	done
	@echo "r17-bench-cases: PASS, release 1.7's bench fails release 1.6's RTL on outputs cleared before the core reset may act"

# Synthesis of the patched RTL, which sign-off compares the layout with
R17_JSON := designs/pds_top_r17.json
R17_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R17_JSON))

$(R17)/1_synth.sha: flow/synth.tcl $(R17_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum flow/synth.tcl $(R17_RTL) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "make: inputs of $(@F) changed"; fi

$(R17)/1_synth.v: $(R17)/1_synth.sha
	$(call run_logged,DESIGN=pds_top RTL_FILES="--blackboxed-module pds_lane $(R17_RTL)" BUILD_DIR=$(R17) $(YOSYS) -c flow/synth.tcl,$(R17)/logs/1_synth.log)

# The change on release 1.6's routed top, on the cells in place. The top is
# made by r16-top first, and this make takes it as it stands.
R17_STEPS := flow/r17/r17.sh flow/r17/plan.tcl flow/eco4/route.py flow/eco4/route_detail.py \
  flow/eco4/assemble.py flow/eco4/edit.tcl flow/eco4/wires.py flow/top/metal_drc.tcl flow/top/metal_final.tcl \
  flow/eco4/antenna.tcl flow/eco2/rerouted.py
R17_LOG_LINES := '^(r17|plan|edit|route|route_detail|assemble|drc|final|antenna|rerouted|cells|nets|start nets|pins moved|func|scan):|^  u_|^  spare|^\[ERROR|^Error'

.PHONY: r17-top r17-layout signoff-top-r17
r17-top: r16-top r17-src
	$(MAKE) --no-print-directory r17-layout THREADS=$(THREADS)

r17-layout: $(R17)/final.gds $(R17)/1_synth.v

$(R17)/final.sha: $(R16)/final.odb $(R16)/final.def $(R16)/final.v \
  $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(R17_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(R17)/final.odb: $(R17)/final.sha
	@mkdir -p $(R17)/logs
	BUILD_DIR=$(R17) START_DIR=$(R16) LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  THREADS=$(THREADS) flow/r17/r17.sh 2>&1 | tee $(R17)/logs/r17.log | { grep --line-buffered -E $(R17_LOG_LINES) || true; }
	@test "$$(tail -n 1 $(R17)/logs/r17.log)" = "r17: wrote $(R17)/final.odb" || { echo "make: the change stopped"; exit 1; }

# Assembled GDS, with release 1.2's spare lane
$(R17)/final_gds.sha: $(R17)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(R17)/final.gds: $(R17)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(R17)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(R17)/logs/r17_stream.log)

# Sign-off of the release's top, with the spare lane's views
signoff-top-r17: r17-src
	$(SIGNOFF) run signoff/pds_top_r17.toml --out $(SIGNOFF_OUT)/pds_top_r17 -j $(THREADS) $(SIGNOFF_FLAGS)

# Own checks of release 1.7 on the spare lane and the release's top
R17_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(R17)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_r17 \
  RESET_TOP_NETLIST=$(R17)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_r17 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r17 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_r17 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_r17 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_r17 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(R17)/final.odb TM2_GDS=$(R17)/final.gds \
  NOTCH_GDS=$(R17)/final.gds NOTCH_ODB=$(R17)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(R17)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  SLEW_TOP_SDC="constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc" FLAT_FUNC_SDC=constraints/pds_top_r15.func.sdc \
  FLAT_ASYNC_INPUTS=axi_aresetn FLAT_ASYNC_STAGES=u_clocks.axi_reset_taken \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_r17/report.json \
  CROSSING_RTL=$(R17_SRC)/rtl CROSSING_DIR=$(BUILD_ROOT)/reset-crossing-r17

.PHONY: own-checks-r17 check-spares-r17
own-checks-r17: r17-top r17-src
	@failed=""; \
	for target in scan-flush reset-sim flat-timing check-clock-arrival check-utilization check-channels check-tm2 check-notch \
	  check-clock-slew check-ir check-antenna-strict check-antenna-strict-cases check-spares-r17 \
	  check-reset-crossing check-reset-crossing-cases check-core-clear check-core-clear-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(R17_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.7 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.7 passed"

# Spares of the spare lane against release 1.2's list, and of the release's
# top against the grid they were placed on, with the buffers that release
# 1.6 used
check-spares-r17:
	$(spares_no_limits)
	SPARES_ODB=$(LANE_ECO2)/final.odb SPARE_BEYOND=$(SPARES_BEYOND) $(OPENROAD) $(SPARES)/check_spares.tcl
	SPARES_ODB=$(R17)/final.odb SPARE_BEYOND=/dev/null SPARE_GRADE=$(SPARES_125_GRADE) SPARE_USED=$(R16)/reports/r16_spares.tsv \
	  $(OPENROAD) $(SPARES)/check_spares.tcl

# Paths through the clear of every register on the core reset, from the
# synchronizer into every register that captures them, in functional mode at
# each corner with sign-off's parasitics, on release 1.7's top or the top
# that CLEAR_TOP and CLEAR_LEVEL name. The cases turn the clear arcs off,
# where no such path exists and the check must fail.
CLEAR_TOP ?= $(R17)
CLEAR_LEVEL ?= pds_top_r17
R17_CLEAR = $(CLEAR_TOP)/clear_paths
R17_CLEAR_SESSION = echo "make: clear paths, func $$0"; \
  MODE=func CORNER=$$0 GRADE=r15 LANE_VIEWS=$(LANE_ECO2_VIEWS) CLEAR_ODB=$(CLEAR_TOP)/final.odb CLEAR_ARCS=$(R17_CLEAR_ARCS) \
  CLEAR_SPEF=$$(ls $(SIGNOFF_OUT)/$(CLEAR_LEVEL)/parasitics/$${0}_*.spef) CLEAR_OUT=$(R17_CLEAR)/$$0.tsv \
  openroad -no_init -no_splash -threads 1 -exit flow/r17/clear_paths.tcl > $(R17_CLEAR)/$$0.log 2>&1 \
  || { grep -E "^(clear_paths|Error)" $(R17_CLEAR)/$$0.log; exit 1; }; grep "^clear_paths:" $(R17_CLEAR)/$$0.log

.PHONY: check-core-clear check-core-clear-cases
check-core-clear: R17_CLEAR_ARCS = 1
check-core-clear:
	@rm -rf $(R17_CLEAR) && mkdir -p $(R17_CLEAR)
	printf '%s\n' slow typ fast | xargs -P 3 -n 1 sh -c '$(R17_CLEAR_SESSION)'
	@test "$$(cat $(R17_CLEAR)/*.tsv | wc -l)" -eq 6 || { echo "check-core-clear: FAIL, $$(cat $(R17_CLEAR)/*.tsv | wc -l) of 6 results"; exit 1; }
	@awk -F'\t' '$$4 + 0 < 0 { print "check-core-clear: FAIL, " $$1 " " $$2 " " $$3 " " $$4 " ns to " $$5; bad = 1 } END { exit bad }' $(R17_CLEAR)/*.tsv
	@echo "check-core-clear: PASS, every path through the clears of the core reset meets setup and hold at the three corners"

check-core-clear-cases: R17_CLEAR_ARCS = 0
check-core-clear-cases: R17_CLEAR = $(CLEAR_TOP)/clear_paths_cases
check-core-clear-cases:
	@rm -rf $(R17_CLEAR) && mkdir -p $(R17_CLEAR)
	! sh -c '$(R17_CLEAR_SESSION)' slow
	grep -q 'clear_paths: no setup path through the clear of [0-9]* reset pins' $(R17_CLEAR)/slow.log
	@echo "check-core-clear-cases: PASS, with the clear arcs off the check finds no path and fails"

# Hand-off of release 1.7: the release's top with its constraints, GDS,
# netlists, SPEF and flat timing, release 1.2's spare lane views, both spare
# maps, the buffers that release 1.6 used and the specification. Its clock
# entry table, up to 3 ps off release 1.5's in the guide, stays in its doc/.
$(R17)/spare_map.tsv: $(R17)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

.PHONY: handoff-1.7
handoff-1.7: $(LANE_ECO2)/spare_map.tsv $(R17)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.7 HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(R17) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r17 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_r17 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) HANDOFF_TOP_FUNC_SDC=constraints/pds_top_r15.func.sdc \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_r17 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_r17 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(R17)/spare_map.tsv \
	    reports/status_reset_spares.tsv=$(R16)/reports/r16_spares.tsv doc/interface.rst=doc/interface.rst"


# Routed picture of the release's top, the cells whose pins moved and the
# nets they are on marked
runs/pds_top_r17_route.png: $(R17)/final.odb flow/top_picture.py
	awk -F'\t' '$$1 == "move" { print $$2 }' $(R17)/eco/edits.tsv | sort -u > $(R17)/reports/r17_marked_cells.txt
	klayout -zz -r flow/top_picture.py -rd def_file=$(R17)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) \
	  -rd mark_file=$(R17)/reports/r17_marked_cells.txt -rd mark_nets=$(R17)/eco/changed_nets.txt -rd mark_title="cells whose pins moved" \
	  -rd width=800 -rd height=400
