# Spare cells of release 1.2

.PHONY: check-spares check-spares-cases

SPARES := tests/spares
SPARES_LANE_ODB ?= $(BUILD_ROOT)/pds_lane_eco2/final.odb
SPARES_TOP_ODB ?= $(BUILD_ROOT)/pds_top_eco2/final.odb
SPARES_BEYOND ?= $(SPARES)/beyond_reach.tsv
SPARES_CASES ?= $(BUILD_ROOT)/spare_cases
SPARE_CASE_NAMES := missing_cell signal_net far_cell listed_within listed_gone

# The reach bars are derived from each level's grid, so the limits that used
# to be given here are refused rather than ignored
define spares_no_limits
@if [ -n "$(SPARES_LANE_REACH)$(SPARES_TOP_REACH)" ]; then \
  echo "check-spares: FAIL, SPARES_LANE_REACH and SPARES_TOP_REACH are no longer read, the bars come from the grid"; exit 1; fi
endef

# Groups, ties, share and reach of both levels
check-spares:
	$(spares_no_limits)
	@failed=""; \
	for level in lane top; do \
	  if [ $$level = lane ]; then odb=$(SPARES_LANE_ODB); else odb=$(SPARES_TOP_ODB); fi; \
	  echo "check-spares: $$level, $$odb"; \
	  SPARES_ODB=$$odb SPARE_BEYOND=$(SPARES_BEYOND) $(OPENROAD) $(SPARES)/check_spares.tcl || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL on$$failed"; exit 1; fi; \
	echo "check-spares: PASS on both levels"

# Write the bad lane databases and lists, which the check must fail with the
# fault each was made with, and pass the lane it started from
check-spares-cases:
	$(spares_no_limits)
	SPARES_ODB=$(SPARES_LANE_ODB) SPARE_BEYOND=$(SPARES_BEYOND) SPARE_CASES=$(SPARES_CASES) $(OPENROAD) tests/cases/spare_cases.tcl
	@failed=""; \
	for case in $(SPARE_CASE_NAMES); do \
	  expected=$$(cat $(SPARES_CASES)/$$case.expect); \
	  echo "check-spares-cases: $$case.odb with $$case.tsv must fail with \"$$expected\""; \
	  SPARES_ODB=$(SPARES_CASES)/$$case.odb SPARE_BEYOND=$(SPARES_CASES)/$$case.tsv \
	    $(OPENROAD) $(SPARES)/check_spares.tcl > $(SPARES_CASES)/$$case.log 2>&1; \
	  status=$$?; \
	  grep -F "check-spares: $$expected" $(SPARES_CASES)/$$case.log; \
	  grep '^check-spares: FAIL' $(SPARES_CASES)/$$case.log; \
	  if [ $$status -eq 0 ] || ! grep -qF "check-spares: $$expected" $(SPARES_CASES)/$$case.log; then \
	    failed="$$failed $$case"; echo "check-spares-cases: $$case.odb was not failed for its fault"; fi; \
	done; \
	echo "check-spares-cases: $(SPARES_LANE_ODB) must pass"; \
	SPARES_ODB=$(SPARES_LANE_ODB) SPARE_BEYOND=$(SPARES_BEYOND) \
	  $(OPENROAD) $(SPARES)/check_spares.tcl > $(SPARES_CASES)/original.log 2>&1 || failed="$$failed original"; \
	grep -E '^check-spares: (PASS|FAIL)' $(SPARES_CASES)/original.log; \
	if [ -n "$$failed" ]; then echo "check-spares-cases: FAIL on$$failed, logs in $(SPARES_CASES)"; exit 1; fi; \
	echo "check-spares-cases: the check fails every bad case and passes the good lane"
