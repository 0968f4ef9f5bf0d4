# Hand-off to chip integration

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_OUT ?= $(BUILD_ROOT)/signoff/pds_top
HANDOFF_LANE_OUT ?= $(BUILD_ROOT)/signoff/pds_lane
HANDOFF_FLAT ?= $(FLAT_DIR)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
HANDOFF_EXTRA_ITEMS ?=
HANDOFF_PYTHON := $(STREAM)
HANDOFF_SPEF_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_LATENCY_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_FLAT_FILES := figures.tsv setup.rpt hold.rpt lane_ports.tsv sta.log
HANDOFF_CLOCK_GUIDE ?= doc/integration.rst
HANDOFF_TOP_FUNC_SDC ?= constraints/pds_top.func.sdc

# Files of the sign-off runs, each as its place in the hand-off and its source
HANDOFF_ITEMS := \
  gds/pds_top.gds=$(HANDOFF_TOP)/final.gds \
  lef/pds_lane.lef=$(HANDOFF_LANE_VIEWS)/pds_lane.lef \
  $(foreach corner,slow typ fast,lib/pds_lane_$(corner).lib=$(HANDOFF_LANE_VIEWS)/pds_lane_$(corner).lib) \
  netlist/pds_top.v=$(HANDOFF_TOP_OUT)/layout/final.v \
  netlist/pds_top.pg.v=$(HANDOFF_TOP_OUT)/layout/final.pg.v \
  netlist/pds_lane.v=$(HANDOFF_LANE_OUT)/layout/final.v \
  netlist/pds_lane.pg.v=$(HANDOFF_LANE_OUT)/layout/final.pg.v \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),spef/pds_top_$(corner).spef=$(SCALED_SPEF)/pds_top_$(corner).spef) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),spef/pds_lane_$(corner).spef=$(SCALED_SPEF)/pds_lane_$(corner).spef) \
  sdc/pds_top.func.sdc=$(HANDOFF_TOP_FUNC_SDC) sdc/pds_top.scan.sdc=constraints/pds_top.scan.sdc \
  $(foreach mode,func scan,sdc/pds_lane.$(mode).sdc=constraints/pds_lane.$(mode).sdc) \
  flat/lane_ports.txt=$(HANDOFF_FLAT)/lane_ports.txt \
  $(foreach mode,func scan,$(foreach corner,slow fast,$(foreach file,$(HANDOFF_FLAT_FILES),flat/$(mode)/$(corner)/$(file)=$(HANDOFF_FLAT)/$(mode)/$(corner)/$(file)))) \
  doc/integration.rst=doc/integration.rst \
  $(HANDOFF_EXTRA_ITEMS)

.PHONY: handoff-release handoff-tables handoff-clock-table check-clock-table-cases check-notch check-notch-odb check-notch-cases check-notch-copies

# Collect the hand-off from the last sign-off and flat timing runs, measure
# the top's clock entry, and write the manifest. Nothing is built here. The
# notch check's outcome is recorded without stopping the hand-off, because
# the own checks of make signoff are where it fails the build. A hand-off
# with HANDOFF_CLOCK_GUIDE empty keeps its clock entry table in its own doc/
# and compares it with no guide.
handoff-release: $(SRAM_LIBS) $(foreach level,pds_top pds_lane,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(SCALED_SPEF)/$(level)_$(corner).spef))
	python3 flow/handoff/collect.py copy --out $(HANDOFF_DIR) \
	  --signoff-report $(HANDOFF_LANE_OUT)/report.json --signoff-report $(HANDOFF_TOP_OUT)/report.json \
	  --after flat/=$(HANDOFF_TOP_OUT)/layout/final.v --after flat/=$(HANDOFF_LANE_OUT)/layout/final.v \
	  $(addprefix --item ,$(HANDOFF_ITEMS))
	@mkdir -p $(HANDOFF_DIR)/reports
	@for corner in $(HANDOFF_LATENCY_CORNERS); do \
	  name=$${corner%%:*}; log=$(HANDOFF_DIR)/reports/clock_latency_$$name.log; \
	  echo "handoff: clock insertion delay at the $$name corner, log $$log"; \
	  CORNER=$$name ODB=$(HANDOFF_TOP)/final.odb SDC=$(HANDOFF_TOP_FUNC_SDC) \
	    SPEF=$(SCALED_SPEF)/pds_top_$${corner#*:}.spef LANE_LIB=$(HANDOFF_LANE_VIEWS)/pds_lane_$$name.lib \
	    OUT=$(HANDOFF_DIR)/reports/clock_latency_$$name.tsv $(OPENROAD) flow/handoff/clock_latency.tcl > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "handoff: FAIL, clock insertion delay at the $$name corner"; exit 1; }; \
	  grep -E '^clock_latency: [a-z]+, (core_clk|axi_aclk)' $$log; \
	done
	$(MAKE) --no-print-directory handoff-tables TABLES_DIR=$(HANDOFF_DIR)/doc TABLES_TOP=$(HANDOFF_TOP) LANE_VIEWS=$(HANDOFF_LANE_VIEWS)
	@for table in pin_order lane_budgets; do \
	  cmp -s $(HANDOFF_DIR)/doc/$$table.rst doc/$$table.rst \
	    || { echo "handoff: FAIL, doc/$$table.rst differs from the final databases, run make handoff-tables and commit it"; exit 1; }; \
	done
	@echo "handoff: doc/pin_order.rst and doc/lane_budgets.rst match the final databases"
	python3 flow/handoff/clock_table.py --reports $(HANDOFF_DIR)/reports --out $(HANDOFF_DIR)/doc/clock_entry.rst \
	  $(if $(HANDOFF_CLOCK_GUIDE),--check $(HANDOFF_CLOCK_GUIDE))
	@if $(HANDOFF_PYTHON) tests/notch/notch_gds.py $(HANDOFF_DIR)/gds/pds_top.gds > $(HANDOFF_DIR)/reports/notch.txt 2>&1; \
	  then echo "handoff: notch check passed"; \
	  else echo "handoff: the notch check FAILS on this GDS, see $(HANDOFF_DIR)/reports/notch.txt"; tail -n 1 $(HANDOFF_DIR)/reports/notch.txt; fi
	python3 flow/handoff/collect.py manifest --out $(HANDOFF_DIR)

# Pin order of both levels and the lane's budgets, written into doc/ from
# the final databases and the lane's sign-off configuration
TABLES_DIR ?= doc
TABLES_TOP ?= $(TOP)
TABLES_WORK := $(BUILD_ROOT)/handoff_tables

handoff-tables: $(SRAM_LIBS)
	ODB=$(TABLES_TOP)/final.odb OUT=$(TABLES_WORK)/pds_top_pins.tsv $(OPENROAD) flow/handoff/pins.tcl
	ODB=$(LANE)/final.odb OUT=$(TABLES_WORK)/pds_lane_pins.tsv $(OPENROAD) flow/handoff/pins.tcl
	ODB=$(TABLES_TOP)/final.odb LEVEL=pds_top LANE_LIB=$(LANE_VIEWS)/pds_lane_slow.lib OUT=$(TABLES_WORK)/pds_top_reach.tsv \
	  $(OPENROAD) flow/handoff/port_reach.tcl | grep -E '^(port_reach|platform):|ERROR'
	ODB=$(LANE)/final.odb LEVEL=pds_lane OUT=$(TABLES_WORK)/pds_lane_reach.tsv \
	  $(OPENROAD) flow/handoff/port_reach.tcl | grep -E '^(port_reach|platform):|ERROR'
	@mkdir -p $(TABLES_DIR)
	python3 flow/handoff/tables.py \
	  --top-pins $(TABLES_WORK)/pds_top_pins.tsv --lane-pins $(TABLES_WORK)/pds_lane_pins.tsv \
	  --top-reach $(TABLES_WORK)/pds_top_reach.tsv --lane-reach $(TABLES_WORK)/pds_lane_reach.tsv \
	  --lane-config signoff/pds_lane.toml --lane-sdc constraints/pds_lane.func.sdc constraints/pds_lane.scan.sdc \
	  --pin-order $(TABLES_DIR)/pin_order.rst --budgets $(TABLES_DIR)/lane_budgets.rst

# Clock entry table of the guide, written from the clock insertion reports
# of the hand-off in HANDOFF_DIR
handoff-clock-table:
	python3 flow/handoff/clock_table.py --reports $(HANDOFF_DIR)/reports --out $(TABLES_WORK)/clock_entry.rst \
	  --update $(HANDOFF_CLOCK_GUIDE)

# Compare the committed guide with the clock insertion reports of release
# 1.5's top (the hand-off of run R5, copied into tests/fixtures/
# clock_latency_1.5), then show that the comparison fails on a mean moved by 1 ps, on one
# register more, on a guide without its end marker and on a missing or
# short report
CLOCK_CASES := $(BUILD_ROOT)/clock_table_cases
CLOCK_CASE_REPORTS := tests/fixtures/clock_latency_1.5
CLOCK_CASE_GUIDE := doc/integration.rst
CLOCK_TABLE := python3 flow/handoff/clock_table.py --out $(CLOCK_CASES)/clock_entry.rst

check-clock-table-cases:
	@rm -rf $(CLOCK_CASES)
	@mkdir -p $(CLOCK_CASES)/mean $(CLOCK_CASES)/count $(CLOCK_CASES)/missing $(CLOCK_CASES)/short
	$(CLOCK_TABLE) --reports $(CLOCK_CASE_REPORTS) --check $(CLOCK_CASE_GUIDE)
	@echo "check-clock-table-cases: the slow core_clk mean 1 ps later"
	cp $(CLOCK_CASE_REPORTS)/*.tsv $(CLOCK_CASES)/mean/
	awk -F'\t' -v OFS='\t' '$$2 ~ /^core_clk / { $$5 = sprintf("%.3f", $$5 + 0.001) } 1' \
	  $(CLOCK_CASE_REPORTS)/clock_latency_slow.tsv > $(CLOCK_CASES)/mean/clock_latency_slow.tsv
	! $(CLOCK_TABLE) --reports $(CLOCK_CASES)/mean --check $(CLOCK_CASE_GUIDE) | tee $(CLOCK_CASES)/mean.log
	grep -q '^+``core_clk`` at the top.s 2,030 registers, mean  4.752 ' $(CLOCK_CASES)/mean.log
	grep -q 'FAIL, the clock entry table of $(CLOCK_CASE_GUIDE) differs' $(CLOCK_CASES)/mean.log
	@echo "check-clock-table-cases: one axi_clk register more at every corner"
	for corner in slow typ fast; do \
	  awk -F'\t' -v OFS='\t' '$$2 ~ /^axi_clk / { $$3 += 1 } 1' $(CLOCK_CASE_REPORTS)/clock_latency_$$corner.tsv \
	    > $(CLOCK_CASES)/count/clock_latency_$$corner.tsv; \
	done
	! $(CLOCK_TABLE) --reports $(CLOCK_CASES)/count --check $(CLOCK_CASE_GUIDE) | tee $(CLOCK_CASES)/count.log
	grep -q '^+``axi_clk`` at the top.s 290 registers' $(CLOCK_CASES)/count.log
	@echo "check-clock-table-cases: a guide without its end marker"
	grep -v '^\.\. clock entry table end$$' $(CLOCK_CASE_GUIDE) > $(CLOCK_CASES)/no_end.rst
	! $(CLOCK_TABLE) --reports $(CLOCK_CASE_REPORTS) --check $(CLOCK_CASES)/no_end.rst | tee $(CLOCK_CASES)/no_end.log
	grep -q 'FAIL, .* found 1 and 0$$' $(CLOCK_CASES)/no_end.log
	@echo "check-clock-table-cases: no report of the typical corner"
	cp $(CLOCK_CASE_REPORTS)/clock_latency_slow.tsv $(CLOCK_CASE_REPORTS)/clock_latency_fast.tsv $(CLOCK_CASES)/missing/
	! $(CLOCK_TABLE) --reports $(CLOCK_CASES)/missing --check $(CLOCK_CASE_GUIDE) | tee $(CLOCK_CASES)/missing.log
	grep -q 'FAIL, .*clock_latency_typ.tsv is missing' $(CLOCK_CASES)/missing.log
	@echo "check-clock-table-cases: a fast report without u_lane3's pin"
	cp $(CLOCK_CASE_REPORTS)/*.tsv $(CLOCK_CASES)/short/
	grep -v 'u_lane3 clock pin' $(CLOCK_CASE_REPORTS)/clock_latency_fast.tsv > $(CLOCK_CASES)/short/clock_latency_fast.tsv
	! $(CLOCK_TABLE) --reports $(CLOCK_CASES)/short --check $(CLOCK_CASE_GUIDE) | tee $(CLOCK_CASES)/short.log
	grep -q "FAIL, .*clock_latency_fast.tsv lacks \['u_lane3 clock pin'\]" $(CLOCK_CASES)/short.log
	@echo "check-clock-table-cases: the guide matches release 1.5's reports and every bad input fails"

# Nothing of the design in the notch of the assembled GDS, fill included,
# and a boundary that is the L
NOTCH_GDS ?= $(TOP)/final.gds
NOTCH_ODB ?= $(TOP)/final.odb
NOTCH_CASES := $(BUILD_ROOT)/notch_cases

check-notch:
	$(HANDOFF_PYTHON) tests/notch/notch_gds.py $(NOTCH_GDS)

# The same test on a database, as the floorplan check runs it in CI
check-notch-odb:
	TOP_ODB=$(NOTCH_ODB) $(OPENROAD) tests/notch/notch_odb.tcl

# Run the GDS check on its generated test layouts, which must fail each bad
# one for its own fault and pass the good one. The fault is matched, so that
# a check that stops on an error counts as no result.
check-notch-cases:
	$(HANDOFF_PYTHON) tests/cases/notch_cases.py $(NOTCH_CASES)
	! $(HANDOFF_PYTHON) tests/notch/notch_gds.py $(NOTCH_CASES)/notch_bad_shape.gds | tee $(NOTCH_CASES)/notch_bad_shape.log
	grep -q 'FAIL, 5 shapes of 5 placed cells reach into the notch' $(NOTCH_CASES)/notch_bad_shape.log
	! $(HANDOFF_PYTHON) tests/notch/notch_gds.py $(NOTCH_CASES)/notch_bad_boundary.gds | tee $(NOTCH_CASES)/notch_bad_boundary.log
	grep -q 'FAIL, the boundary is not the L$$' $(NOTCH_CASES)/notch_bad_boundary.log
	$(HANDOFF_PYTHON) tests/notch/notch_gds.py $(NOTCH_CASES)/notch_good.gds
	@echo "check-notch-cases: the check fails both bad layouts and passes the good one"

# Add one shape to the notch of copies of the real layouts, and show that
# both checks report it: the GDS check names the added cell, and the
# floorplan check fails notch_clear on the copy of the placed top and passes
# it on the placed top itself
check-notch-copies:
	$(HANDOFF_PYTHON) tests/notch/add_notch_shape.py $(NOTCH_GDS) $(NOTCH_CASES)/pds_top_notch_shape.gds
	! $(HANDOFF_PYTHON) tests/notch/notch_gds.py $(NOTCH_CASES)/pds_top_notch_shape.gds | tee $(NOTCH_CASES)/pds_top_notch_shape.log
	grep -q 'from NOTCH_TEST_SHAPE' $(NOTCH_CASES)/pds_top_notch_shape.log
	TOP_ODB=$(TOP)/4_place.odb COPY_ODB=$(NOTCH_CASES)/4_place_notch_fill.odb $(OPENROAD) tests/notch/add_notch_fill.tcl
	! TOP_ODB=$(NOTCH_CASES)/4_place_notch_fill.odb $(OPENROAD) tests/check_top_floorplan.tcl > $(NOTCH_CASES)/4_place_notch_fill.log
	grep 'FAIL notch_clear' $(NOTCH_CASES)/4_place_notch_fill.log
	TOP_ODB=$(TOP)/4_place.odb $(OPENROAD) tests/check_top_floorplan.tcl > $(NOTCH_CASES)/4_place.log
	grep 'PASS notch_clear' $(NOTCH_CASES)/4_place.log
	@echo "check-notch-copies: both checks report the added shape"
