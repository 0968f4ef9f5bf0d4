# Layout targets that sign-off does not measure

.PHONY: layout-checks check-utilization check-channels check-tm2 check-clock-slew check-ir

LAYOUT_CHECKS := tests/layout_checks
UTILIZATION_ODB ?= $(BUILD_ROOT)/pds_lane/4_place.odb
CHANNELS_ODB ?= $(BUILD_ROOT)/pds_top/final.odb
TM2_GDS ?= $(BUILD_ROOT)/pds_top/final.gds
IR_LANE_REPORT ?= $(BUILD_ROOT)/signoff/pds_lane/report.json
IR_TOP_REPORT ?= $(BUILD_ROOT)/signoff/pds_top/report.json

layout-checks: check-utilization check-channels check-tm2 check-clock-slew check-ir

# Lane utilization, counted on the placed lane as the plan defines it
check-utilization:
	LANE_ODB=$(UTILIZATION_ODB) $(if $(UTILIZATION_SPARES),SPARE_ODB=$(UTILIZATION_SPARES)) $(OPENROAD) $(LAYOUT_CHECKS)/utilization.tcl

# Plain channels between the lanes of the south arm
check-channels:
	TOP_ODB=$(CHANNELS_ODB) $(OPENROAD) $(LAYOUT_CHECKS)/channels.tcl

# TopMetal2 spacing beside wide lines (TM2.bR) on the whole top GDS
check-tm2:
	klayout -b -r $(LAYOUT_CHECKS)/tm2_spacing.py -rd gds_file=$(TM2_GDS)

# Clock path slew of both levels in each mode and corner, with the
# parasitics of the last full sign-off run of each level
SLEW_LANE_ODB ?= $(BUILD_ROOT)/pds_lane/final.odb
SLEW_TOP_ODB ?= $(BUILD_ROOT)/pds_top/final.odb
SLEW_LANE_SDC ?= constraints/pds_lane.func.sdc constraints/pds_lane.scan.sdc
SLEW_TOP_SDC ?= constraints/pds_top.func.sdc constraints/pds_top.scan.sdc
SLEW_LANE_SPEF ?= $(SCALED_SPEF)/pds_lane
SLEW_TOP_SPEF ?= $(SCALED_SPEF)/pds_top
SLEW_TOP_LIBS ?= $(LANE)/views/pds_lane_CORNER.lib
SLEW_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

check-clock-slew: $(foreach level,pds_lane pds_top,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(SCALED_SPEF)/$(level)_$(corner).spef))
	@failed=0; limited=0; log=$$(mktemp); \
	for level in lane top; do \
	  if [ $$level = lane ]; then odb=$(SLEW_LANE_ODB); sdcs="$(SLEW_LANE_SDC)"; spef=$(SLEW_LANE_SPEF); libs=""; \
	  else odb=$(SLEW_TOP_ODB); sdcs="$(SLEW_TOP_SDC)"; spef=$(SLEW_TOP_SPEF); libs="$(SLEW_TOP_LIBS)"; fi; \
	  for sdc in $$sdcs; do \
	    for corner in $(SLEW_CORNERS); do \
	      echo "check-clock-slew: $$level, $$sdc, $${corner%%:*} corner"; \
	      ODB=$$odb SDC=$$sdc CORNER=$${corner%%:*} SPEF=$${spef}_$${corner#*:}.spef EXTRA_LIBS="$${libs//CORNER/$${corner%%:*}}" \
	        $(OPENROAD) $(LAYOUT_CHECKS)/clock_slew.tcl > $$log 2>&1; \
	      status=$$?; \
	      grep '^check-clock-slew:' $$log | tail -n 12; \
	      [ $$status -eq 0 ] || failed=1; \
	      grep -q 'NOT LIMITED' $$log || limited=1; \
	    done; \
	  done; \
	done; \
	rm -f $$log; \
	if [ $$failed -ne 0 ]; then echo "check-clock-slew: FAIL"; exit 1; fi; \
	if [ $$limited -eq 0 ]; then echo "check-clock-slew: NOT LIMITED, no SDC of either level sets set_max_transition -clock_path"; \
	else echo "check-clock-slew: PASS"; fi

# Static IR drop of the lane and the top added per rail
check-ir:
	python3 $(LAYOUT_CHECKS)/ir_drop.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT)

# Run the TopMetal2 check on its generated test layouts, which must fail on
# the bad one and pass on the good one
TM2_CASES := $(BUILD_ROOT)/tm2_cases

.PHONY: check-tm2-cases
check-tm2-cases:
	klayout -b -r tests/cases/tm2_spacing_cases.py -rd out_dir=$(TM2_CASES)
	! klayout -b -r $(LAYOUT_CHECKS)/tm2_spacing.py -rd gds_file=$(TM2_CASES)/tm2_spacing_bad.gds
	klayout -b -r $(LAYOUT_CHECKS)/tm2_spacing.py -rd gds_file=$(TM2_CASES)/tm2_spacing_good.gds
	@echo "check-tm2-cases: the check fails the bad layout and passes the good one"

# Clock arrival of every register of the flat design, on the same netlists
# and parasitics as flat timing
CLOCK_ARRIVAL_DIR ?= $(BUILD_ROOT)/clock_arrival

.PHONY: check-clock-arrival
check-clock-arrival: $(FLAT_SRAM_SLOW) $(FLAT_SRAM_FAST) $(FLAT_SPEFS) tests/clock_arrival/run_arrival.py tests/clock_arrival/arrival.tcl
	python3 tests/clock_arrival/run_arrival.py --out $(CLOCK_ARRIVAL_DIR) \
	  --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) \
	  --top-spef-slow $(FLAT_TOP_SPEF_SLOW) --top-spef-fast $(FLAT_TOP_SPEF_FAST) \
	  --lane-spef-slow $(FLAT_LANE_SPEF_SLOW) --lane-spef-fast $(FLAT_LANE_SPEF_FAST) \
	  --sram-lib-slow $(FLAT_SRAM_SLOW) --sram-lib-fast $(FLAT_SRAM_FAST) \
	  --sdc $(FLAT_FUNC_SDC) --jobs $(THREADS)

# Antenna ratios of the top's GDS by a stricter copy of the kit's antenna
# deck, which sign-off does not run. The kit's deck takes a net as protected
# when any diffusion joins it, even through a higher metal than the one
# etched; the copy, written here from the kit's deck by the sed below,
# counts diffusion only once it joins the net at the layer judged. The
# markers are named by cell and net from the databases. Fails on any net
# over the rule's ratio of 200, and on a deck that the edit did not change.
ANTENNA_GDS ?= $(TM2_GDS)
ANTENNA_TOPCELL ?= pds_top
ANTENNA_TOP_ODB ?= $(CHANNELS_ODB)
ANTENNA_LANE_ODB ?= $(SLEW_LANE_ODB)
ANTENNA_DIR ?= $(dir $(ANTENNA_GDS))antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The stricter deck's edits, and the test that a written deck took them
ANTENNA_STRICT_SED = -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|"
antenna_strict_edited = grep -q "put('has_diode', 0)" $(1) && grep -q '{ "d" => diode, var =>' $(1) && \
  grep -q 'area(d) > 0.16 ? 0 : area(\#{var})' $(1) && grep -q "^script_dir = '" $(1)

.PHONY: check-antenna-strict check-antenna-strict-lane check-antenna-strict-cases
check-antenna-strict:
	@test -r $(ANTENNA_DECKS)/antenna.drc || { echo "check-antenna-strict: FAIL, no $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	@test -r $(ANTENNA_GDS) || { echo "check-antenna-strict: FAIL, no $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	@rm -f $(ANTENNA_DIR)/strict.drc $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/over.tsv $(ANTENNA_DIR)/named.tsv
	sed $(ANTENNA_STRICT_SED) $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@$(call antenna_strict_edited,$(ANTENNA_DIR)/strict.drc) || \
	  { echo "check-antenna-strict: FAIL, the kit's deck no longer takes the edit"; exit 1; }
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOPCELL) \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=$(THREADS) -rd log=$(abspath $(ANTENNA_DIR))/antenna.log \
	  > $(ANTENNA_DIR)/klayout.log 2>&1 || { tail -n 5 $(ANTENNA_DIR)/klayout.log; echo "check-antenna-strict: FAIL, the deck stopped"; exit 1; }
	@status=0; \
	$(STREAM) $(LAYOUT_CHECKS)/antenna_strict.py --report $(ANTENNA_DIR)/antenna.lyrdb --out $(ANTENNA_DIR)/over.tsv || status=1; \
	if [ -s $(ANTENNA_DIR)/over.tsv ] && [ $$(wc -l < $(ANTENNA_DIR)/over.tsv) -gt 1 ]; then \
	  TOP_ODB=$(ANTENNA_TOP_ODB) LANE_ODB=$(ANTENNA_LANE_ODB) MARKERS=$(ANTENNA_DIR)/over.tsv OUT=$(ANTENNA_DIR)/named.tsv \
	    $(OPENROAD) $(LAYOUT_CHECKS)/antenna_gates.tcl || status=1; \
	fi; \
	exit $$status

# The lane's own GDS by the same deck
check-antenna-strict-lane:
	$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(SLEW_LANE_ODB:.odb=.gds) ANTENNA_TOPCELL=pds_lane \
	  ANTENNA_TOP_ODB=$(SLEW_LANE_ODB) ANTENNA_LANE_ODB=$(SLEW_LANE_ODB)

# The summary fails on a report without the cumulative metal sections and on
# a missing report
check-antenna-strict-cases:
	@mkdir -p $(BUILD_ROOT)/antenna_cases
	! $(STREAM) $(LAYOUT_CHECKS)/antenna_strict.py --report tests/cases/antenna_without_sections.lyrdb \
	  --out $(BUILD_ROOT)/antenna_cases/over.tsv > $(BUILD_ROOT)/antenna_cases/without_sections.log 2>&1
	grep -q "check-antenna-strict: FAIL, .* has no section Ant.b_Metal1" $(BUILD_ROOT)/antenna_cases/without_sections.log
	! $(STREAM) $(LAYOUT_CHECKS)/antenna_strict.py --report $(BUILD_ROOT)/antenna_cases/missing.lyrdb \
	  --out $(BUILD_ROOT)/antenna_cases/over.tsv > $(BUILD_ROOT)/antenna_cases/missing.log 2>&1
	grep -q "check-antenna-strict: FAIL, cannot read" $(BUILD_ROOT)/antenna_cases/missing.log
	@echo "check-antenna-strict-cases: the summary fails both bad reports, each for its own reason"
