# Release 1.4: CTRL[1] HALT, made in metal from the top's spare cells on the
# routed top of release 1.3

ECO4 := $(BUILD_ROOT)/pds_top_eco4
ECO4_SRC := $(ECO4)/src
# Release 1.1's patches come first, then release 1.4's own, which live in
# eco/halt/ so that release 1.1's rule (eco/*.patch) never reads them
ECO4_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/halt/*.patch))

.PHONY: eco4-src

eco4-src: $(ECO4_SRC)/applied

# Copy the release's RTL, testbench, model and cases, and apply both patch sets
$(ECO4_SRC)/applied.sha: $(ECO1_ORIGINALS) $(ECO4_PATCHES) FORCE
	$(hash_inputs)

$(ECO4_SRC)/applied: $(ECO4_SRC)/applied.sha
	@rm -rf $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(ECO4_SRC)/model $(ECO4_SRC)/tests
	@mkdir -p $(ECO4_SRC)/tests
	@cp -r rtl tb model $(ECO4_SRC)/
	@cp -r tests/cases $(ECO4_SRC)/tests/
	@for patch in $(ECO4_PATCHES); do \
	  echo "eco4: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL with the release's script and settings
ECO4_JSON := designs/pds_top_eco4.json
ECO4_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO4_JSON))

$(ECO4)/1_synth.sha: flow/synth.tcl $(ECO4_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum flow/synth.tcl $(ECO4_RTL) > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "make: inputs of $(@F) changed"; fi

$(ECO4)/1_synth.v: $(ECO4)/1_synth.sha
	$(call run_logged,DESIGN=pds_top RTL_FILES="--blackboxed-module pds_lane $(ECO4_RTL)" BUILD_DIR=$(ECO4) $(YOSYS) -c flow/synth.tcl,$(ECO4)/logs/1_synth.log)

# The release's cases, written in the copy by its patched generator, which
# runs the model on every case and stops on one it cannot judge. Each case
# is then read back by the model.
ECO4_CASES := $(ECO4_SRC)/cases.log

eco4-src: $(ECO4_CASES)

$(ECO4_CASES): $(ECO4_SRC)/applied
	@rm -f $@
	@echo "eco4: writing the cases with the patched generator"
	@cd $(ECO4_SRC) && python3 model/gen_cases.py > $(@F).new 2>&1 || { tail -n 20 $(@F).new; exit 1; }
	@cd $(ECO4_SRC) && for case in tests/cases/*.case; do \
	  python3 model/pds_model.py $$case > model.log 2>&1 && tail -n 1 model.log | tee -a $(@F).new | grep -q '^MODEL OK' || { tail -n 5 model.log; exit 1; }; \
	done
	@rm -f $(ECO4_SRC)/model.log
	@mv $@.new $@
	@grep -c '^MODEL OK' $@ | sed 's/^/eco4: cases read back by the model: /'

# The halt change on the release 1.3 top, from its spare cells
TOP_ECO4 := $(ECO4)
ECO4_STEPS := flow/eco4/eco4.sh flow/eco4/leaves.tcl flow/eco4/choose_leaf.py flow/eco4/change.v flow/eco4/map.tcl \
  flow/eco4/bind.py flow/eco4/def_shapes.py flow/eco4/points.tsv flow/eco4/register.tsv flow/eco4/edit.tcl flow/eco4/wires.py \
  flow/eco4/route.py flow/eco4/route_detail.py flow/eco4/assemble.py flow/top/metal_drc.tcl flow/top/metal_final.tcl flow/eco4/antenna.tcl flow/eco2/rerouted.py
ECO4_LOG_LINES := '^(eco4|choose_leaf|map|bind|edit|route|route_detail|assemble|drc|final|antenna|rerouted|cells|nets|start nets|spares used|func|scan):|^  g[0-9]|^\[ERROR|^Error'

.PHONY: eco4 signoff-top-eco4

eco4: $(TOP_ECO4)/final.gds

$(TOP_ECO4)/final.sha: $(TOP_ECO3)/final.odb $(TOP_ECO3)/final.def $(TOP_ECO3)/final.v \
  $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(ECO4_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(TOP_ECO4)/final.odb: $(TOP_ECO4)/final.sha
	@mkdir -p $(TOP_ECO4)/logs
	BUILD_DIR=$(TOP_ECO4) START_DIR=$(TOP_ECO3) LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  THREADS=$(THREADS) flow/eco4/eco4.sh 2>&1 | tee $(TOP_ECO4)/logs/eco4.log | { grep --line-buffered -E $(ECO4_LOG_LINES) || true; }

# Assembled GDS, with release 1.2's spare lane
$(TOP_ECO4)/final_gds.sha: $(TOP_ECO4)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(TOP_ECO4)/final.gds: $(TOP_ECO4)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(TOP_ECO4)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(TOP_ECO4)/logs/eco4_stream.log)

signoff-top-eco4: $(TOP_ECO4)/final.gds $(TOP_ECO4)/1_synth.v $(ECO4_CASES)
	$(SIGNOFF) run signoff/pds_top_eco4.toml --out $(SIGNOFF_OUT)/pds_top_eco4 -j $(THREADS) $(SIGNOFF_FLAGS)

# Setup and hold of the 1.4 top against release 1.3 in each mode and corner,
# within 10 ps, and the same check seen to fail on a worse report
.PHONY: check-eco4-timing check-eco4-timing-cases check-eco4-paths check-eco4-paths-cases
check-eco4-timing:
	python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_top_eco3/report.json $(SIGNOFF_OUT)/pds_top_eco4/report.json 0.010

check-eco4-timing-cases:
	@mkdir -p $(BUILD_ROOT)/eco4_cases
	python3 tests/cases/worse_timing_report.py $(SIGNOFF_OUT)/pds_top_eco3/report.json $(BUILD_ROOT)/eco4_cases/worse_top_report.json
	! python3 tests/eco1/timing_against_release.py $(SIGNOFF_OUT)/pds_top_eco3/report.json $(BUILD_ROOT)/eco4_cases/worse_top_report.json 0.010
	@echo "check-eco4-timing-cases: the check fails the worse top report"

# The worst setup and hold path through each net that a used spare drives,
# at every mode and corner with sign-off's parasitics
ECO4_PATHS := $(TOP_ECO4)/new_paths
ECO4_PATH_SESSION = echo "make: paths through the change, $$0 $$1"; \
  CORNER=$$1 MODE=$$0 LANE_VIEWS=$(LANE_ECO2_VIEWS) ODB=$(TOP_ECO4)/final.odb \
  SPEF=$$(ls $(SIGNOFF_OUT)/pds_top_eco4/parasitics/$${1}_*.spef) NETS=$(TOP_ECO4)/reports/eco4_new_nets.tsv \
  OUT=$(ECO4_PATHS)/after_$$0_$$1.tsv openroad -no_init -no_splash -threads 1 -exit flow/eco3/net_paths.tcl \
  > $(ECO4_PATHS)/after_$$0_$$1.log 2>&1 || { tail -n 5 $(ECO4_PATHS)/after_$$0_$$1.log; exit 1; }

$(TOP_ECO4)/reports/eco4_new_nets.tsv: $(TOP_ECO4)/final.odb
	{ echo net; awk -F'\t' 'NR > 1 { print $$5 }' $(TOP_ECO4)/reports/eco4_spares.tsv; } > $@

check-eco4-paths: $(TOP_ECO4)/reports/eco4_new_nets.tsv
	@mkdir -p $(ECO4_PATHS)
	@rm -f $(ECO4_PATHS)/*.tsv
	for mode in func scan; do for corner in slow typ fast; do echo $$mode $$corner; done; done | \
	  xargs -n 2 -P $(THREADS) sh -c '$(ECO4_PATH_SESSION)'
	python3 flow/eco4/new_paths.py --dir $(ECO4_PATHS) --nets $< --report $(TOP_ECO4)/reports/eco4_paths.rpt

# The path table must fail a hold path short by 5 ps and a missing session
check-eco4-paths-cases: $(TOP_ECO4)/reports/eco4_new_nets.tsv
	@rm -rf $(BUILD_ROOT)/eco4_cases/paths && mkdir -p $(BUILD_ROOT)/eco4_cases/paths
	@cp $(ECO4_PATHS)/after_*.tsv $(BUILD_ROOT)/eco4_cases/paths/
	@awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 && $$4 == "hold" { $$5 = -0.005 } NR == 3 && $$4 == "hold" { $$5 = -0.005 } { print }' \
	  $(ECO4_PATHS)/after_func_fast.tsv > $(BUILD_ROOT)/eco4_cases/paths/after_func_fast.tsv
	! python3 flow/eco4/new_paths.py --dir $(BUILD_ROOT)/eco4_cases/paths --nets $< --report $(BUILD_ROOT)/eco4_cases/short.rpt
	@rm $(BUILD_ROOT)/eco4_cases/paths/after_scan_typ.tsv
	! python3 flow/eco4/new_paths.py --dir $(BUILD_ROOT)/eco4_cases/paths --nets $< --report $(BUILD_ROOT)/eco4_cases/missing.rpt
	@echo "check-eco4-paths-cases: the table fails a short hold path and a missing session"

# Release 1.4 against release 1.3, layer by layer on the assembled top GDS.
# Metal1 to Metal5 and Via1 to Via4 may change, and only around the changed
# nets' wires as the two DEF hold them.
ECO4_LAYERS_ALLOWED := 8/0,19/0,10/0,29/0,30/0,49/0,50/0,66/0,67/0
ECO4_LAYERS_CASES := $(BUILD_ROOT)/eco4_cases/layers

.PHONY: check-eco4-layers check-eco4-layers-cases
$(TOP_ECO4)/reports/eco4_windows.tsv: $(TOP_ECO4)/final.odb flow/eco4/net_windows.py flow/eco4/def_shapes.py
	python3 flow/eco4/net_windows.py $(TOP_ECO3)/final.def $(TOP_ECO4)/final.def $(TOP_ECO4)/eco/changed_nets.txt $@

check-eco4-layers: $(TOP_ECO4)/final.gds $(TOP_ECO4)/reports/eco4_windows.tsv
	$(STREAM) $(LAYOUT_CHECKS)/gds_layers.py --before $(TOP_ECO3)/final.gds --after $(TOP_ECO4)/final.gds --top pds_top \
	  --jumpers $(TOP_ECO4)/reports/eco4_windows.tsv --shared-windows --name check-eco4-layers --allow $(ECO4_LAYERS_ALLOWED) \
	  --report $(TOP_ECO4)/reports/eco4_layers.rpt

# The comparison must fail an Activ box, a Metal2 box away from every changed
# net and a missing GDS, and pass release 1.3 against itself
check-eco4-layers-cases: $(TOP_ECO4)/reports/eco4_windows.tsv
	@mkdir -p $(ECO4_LAYERS_CASES)
	@rm -f $(ECO4_LAYERS_CASES)/missing.gds
	$(STREAM) tests/cases/gds_moved_shape.py --input $(TOP_ECO3)/final.gds --output $(ECO4_LAYERS_CASES)/activ.gds \
	  --layer 1/0 --add 1001,1401,1003,1403
	$(STREAM) tests/cases/gds_moved_shape.py --input $(TOP_ECO3)/final.gds --output $(ECO4_LAYERS_CASES)/metal2_away.gds \
	  --layer 10/0 --add 3001,1401,3003,1403
	@failed=""; \
	for case in activ:1 metal2_away:1 missing:1 unchanged:0; do \
	  name=$${case%%:*}; expected=$${case##*:}; gds=$(ECO4_LAYERS_CASES)/$$name.gds; \
	  [ $$name = unchanged ] && gds=$(TOP_ECO3)/final.gds; \
	  $(STREAM) $(LAYOUT_CHECKS)/gds_layers.py --before $(TOP_ECO3)/final.gds --after $$gds --top pds_top \
	    --jumpers $(TOP_ECO4)/reports/eco4_windows.tsv --shared-windows --name check-eco4-layers --allow $(ECO4_LAYERS_ALLOWED) \
	    --report $(ECO4_LAYERS_CASES)/$$name.rpt > $(ECO4_LAYERS_CASES)/$$name.log 2>&1; status=$$?; \
	  last=$$(tail -n 1 $(ECO4_LAYERS_CASES)/$$name.log); \
	  if [ $$status -eq $$expected ]; then echo "check-eco4-layers-cases: $$name, $$last"; \
	  else echo "check-eco4-layers-cases: $$name gave exit status $$status, $$last"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-eco4-layers-cases: FAIL on$$failed"; exit 1; fi; \
	echo "check-eco4-layers-cases: PASS, the check fails all three bad inputs and passes the unchanged GDS"

# The stricter antenna check on the 1.4 top must name the nets it named on
# the release 1.3 top and no other
.PHONY: check-eco4-antenna check-eco4-antenna-cases
ECO4_ANTENNA_LISTED := $(TOP_ECO3)/antenna_strict/named.tsv
ECO4_ANTENNA_FOUND := $(TOP_ECO4)/antenna_strict/named.tsv
check-eco4-antenna:
	python3 flow/eco4/same_antenna_nets.py $(ECO4_ANTENNA_LISTED) $(ECO4_ANTENNA_FOUND)

check-eco4-antenna-cases:
	@mkdir -p $(BUILD_ROOT)/eco4_cases
	@{ cat $(ECO4_ANTENNA_LISTED); printf '230.0\tcase_buffer\tsg13g2_buf_4\tA=case_net\n'; } > $(BUILD_ROOT)/eco4_cases/one_more.tsv
	! python3 flow/eco4/same_antenna_nets.py $(ECO4_ANTENNA_LISTED) $(BUILD_ROOT)/eco4_cases/one_more.tsv
	! python3 flow/eco4/same_antenna_nets.py $(ECO4_ANTENNA_LISTED) $(BUILD_ROOT)/eco4_cases/missing.tsv
	@echo "check-eco4-antenna-cases: the comparison fails a net over the ratio that release 1.3 did not name, and a missing list"

# Own checks of release 1.3 on the 1.4 top, with release 1.2's lane, and the
# checks of the change itself. The antenna comparison needs release 1.3's own
# checks first and runs on its own (check-eco4-antenna).
ECO4_CHECK_VARS = LANE_NETLIST=$(LANE_ECO2)/final.v TOP_NETLIST=$(TOP_ECO4)/final.v FLUSH_DIR=$(BUILD_ROOT)/scan_flush_eco4 \
  RESET_TOP_NETLIST=$(TOP_ECO4)/final.v RESET_LANE_NETLIST=$(LANE_ECO2)/final.v RESET_DIR=$(BUILD_ROOT)/reset-sim_eco4 \
  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco4 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 FLAT_DIR=$(BUILD_ROOT)/flat_eco4 \
  SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco4 CLOCK_ARRIVAL_DIR=$(BUILD_ROOT)/clock_arrival_eco4 \
  UTILIZATION_SPARES=$(LANE_ECO2)/final.odb CHANNELS_ODB=$(TOP_ECO4)/final.odb TM2_GDS=$(TOP_ECO4)/final.gds \
  NOTCH_GDS=$(TOP_ECO4)/final.gds NOTCH_ODB=$(TOP_ECO4)/final.odb \
  SLEW_LANE_ODB=$(LANE_ECO2)/final.odb SLEW_TOP_ODB=$(TOP_ECO4)/final.odb SLEW_TOP_LIBS=$(LANE_ECO2_VIEWS)/pds_lane_CORNER.lib \
  IR_LANE_REPORT=$(SIGNOFF_OUT)/pds_lane_eco2/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/pds_top_eco4/report.json \
  SPARES_TOP_ODB=$(TOP_ECO4)/final.odb SPARE_USED=$(TOP_ECO4)/reports/eco4_spares.tsv

.PHONY: own-checks-eco4
own-checks-eco4: $(TOP_ECO4)/final.gds
	@failed=""; \
	$(MAKE) --no-print-directory own-checks THREADS=$(THREADS) $(ECO4_CHECK_VARS) || failed="$$failed own-checks"; \
	for target in check-spares scan-flush-spare-cases flat-timing-spare-cases check-eco4-timing check-eco4-timing-cases \
	  check-eco4-paths check-eco4-paths-cases check-eco4-layers check-eco4-layers-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) $(ECO4_CHECK_VARS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks of release 1.4 failed:$$failed"; exit 1; fi; \
	echo "make: own checks of release 1.4 passed"

# Routed picture of the 1.4 top with the used spares and the wires of the
# nets they drive in an inset
runs/pds_top_eco4_route.png: $(TOP_ECO4)/final.odb flow/top_picture.py
	awk -F'\t' 'NR > 1 { print $$3 }' $(TOP_ECO4)/reports/eco4_spares.tsv > $(TOP_ECO4)/reports/eco4_used_cells.txt
	awk -F'\t' 'NR > 1 { print $$5 }' $(TOP_ECO4)/reports/eco4_spares.tsv > $(TOP_ECO4)/reports/eco4_used_nets.txt
	klayout -zz -r flow/top_picture.py -rd def_file=$(TOP_ECO4)/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(LANE_ECO2_VIEWS)/pds_lane.lef) \
	  -rd mark_file=$(TOP_ECO4)/reports/eco4_used_cells.txt -rd mark_nets=$(TOP_ECO4)/reports/eco4_used_nets.txt -rd mark_title="used spares" \
	  -rd width=800 -rd height=400

# Hand-off of release 1.4: the 1.4 top's GDS, netlists, SPEF and flat timing,
# release 1.2's spare lane views, both spare maps (the top's naming the net
# each used spare drives), the jumper table of release 1.3 and the
# specification. Release 1.4's own documents are those of commit b9ec57b,
# where make handoff collects it, so the clock entry table is compared with
# no guide here.
$(TOP_ECO4)/spare_map.tsv: $(TOP_ECO4)/final.odb flow/handoff/spare_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/handoff/spare_map.tcl

.PHONY: handoff-1.4
handoff-1.4: $(LANE_ECO2)/spare_map.tsv $(TOP_ECO4)/spare_map.tsv
	$(MAKE) --no-print-directory handoff-release THREADS=$(THREADS) HANDOFF_DIR=$(BUILD_ROOT)/handoff_1.4 HANDOFF_CLOCK_GUIDE= \
	  HANDOFF_TOP=$(TOP_ECO4) HANDOFF_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco4 HANDOFF_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 \
	  HANDOFF_FLAT=$(BUILD_ROOT)/flat_eco4 HANDOFF_LANE_VIEWS=$(LANE_ECO2_VIEWS) \
	  FLAT_TOP_OUT=$(SIGNOFF_OUT)/pds_top_eco4 FLAT_LANE_OUT=$(SIGNOFF_OUT)/pds_lane_eco2 SCALED_SPEF=$(BUILD_ROOT)/parasitics_eco4 \
	  HANDOFF_EXTRA_ITEMS="spares/pds_lane_spares.tsv=$(LANE_ECO2)/spare_map.tsv spares/pds_top_spares.tsv=$(TOP_ECO4)/spare_map.tsv \
	    reports/antenna_jumpers.tsv=$(TOP_ECO3)/reports/eco3_jumpers.tsv reports/halt_spares.tsv=$(TOP_ECO4)/reports/eco4_spares.tsv \
	    doc/interface.rst=doc/interface.rst"
