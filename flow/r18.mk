# Release 1.8, in work: a diode beside each input of a lane and beside each
# gate that a lane drives, on release 1.7's routed top. The RTL, bench and
# synthesis are release 1.7's.

R18 := $(BUILD_ROOT)/pds_top_r18
R18_STEPS := flow/r18.mk flow/r18/r18.sh flow/r18/diodes.tcl flow/r18/targets.tcl flow/r18/final.tcl flow/eco2/rerouted.py

# A diode on the same net within this distance of a pin, along x and y,
# counts as beside it
R18_BESIDE_UM := 10

R18_LOG_LINES := '^(r18|edit|route|antenna|final|rerouted|cells|diodes|fillers|func|scan):|^\[ERROR|^Error'

.PHONY: r18-top r18-layout
r18-top: r17-top
	$(MAKE) --no-print-directory r18-layout THREADS=$(THREADS)

r18-layout: $(R18)/final.gds

# The change on release 1.7's routed top. The top is made by r17-top first,
# and this make takes it as it stands.
$(R18)/final.sha: $(R17)/final.odb $(R17)/final.def \
  $(LANE_ECO2_VIEWS)/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_ECO2_VIEWS)/pds_lane_$(corner).lib) \
  flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) $(R18_STEPS) flow/top/eco_extract.tcl flow/top/eco_check.tcl \
  constraints/pds_top_r15.func.sdc constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(R18)/final.odb: $(R18)/final.sha
	@mkdir -p $(R18)/logs
	BUILD_DIR=$(R18) START_DIR=$(R17) LANE_VIEWS=$(LANE_ECO2_VIEWS) BESIDE_UM=$(R18_BESIDE_UM) \
	  THREADS=$(THREADS) flow/r18/r18.sh 2>&1 | tee $(R18)/logs/r18.log | { grep --line-buffered -E $(R18_LOG_LINES) || true; }
	@test "$$(tail -n 1 $(R18)/logs/r18.log)" = "r18: wrote $(R18)/final.odb" || { echo "make: the change stopped"; exit 1; }

# Assembled GDS, with release 1.2's spare lane
$(R18)/final_gds.sha: $(R18)/final.odb flow/stream.py $(TOP_ECO2_LEFS) $(TOP_ECO2_GDS) FORCE
	$(hash_inputs)

$(R18)/final.gds: $(R18)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(R18)/final.def $@ "$(TOP_ECO2_LEFS)" "$(TOP_ECO2_GDS)",$(R18)/logs/r18_stream.log)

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

