# Spare cells of release 1.2

.PHONY: check-spares check-spares-cases spares-beyond-list

SPARES := tests/spares
SPARES_LANE_ODB ?= $(BUILD_ROOT)/pds_lane_eco2/final.odb
SPARES_TOP_ODB ?= $(BUILD_ROOT)/pds_top_eco2/final.odb
SPARES_BEYOND ?= $(SPARES)/beyond_reach.tsv
# Spares that a metal change has used, with the net each drives (top only)
SPARE_USED ?=
SPARES_CASES ?= $(BUILD_ROOT)/spare_cases
SPARE_CASE_NAMES := missing_cell signal_net far_cell listed_within listed_gone
SPARE_LIST_CASE_NAMES := far_cell foot_cell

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
	  if [ $$level = lane ]; then odb=$(SPARES_LANE_ODB); used=; else odb=$(SPARES_TOP_ODB); used=$(SPARE_USED); fi; \
	  echo "check-spares: $$level, $$odb"; \
	  SPARES_ODB=$$odb SPARE_BEYOND=$(SPARES_BEYOND) SPARE_USED=$$used $(OPENROAD) $(SPARES)/check_spares.tcl || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL on$$failed"; exit 1; fi; \
	echo "check-spares: PASS on both levels"

# Rewrite the list of cells beyond the bar from both levels. The list is
# built beside the old one and replaces it only when both levels pass.
spares-beyond-list:
	@rm -f $(SPARES_BEYOND).new
	@for level in lane top; do \
	  if [ $$level = lane ]; then odb=$(SPARES_LANE_ODB); else odb=$(SPARES_TOP_ODB); fi; \
	  echo "spares-beyond-list: $$level, $$odb"; \
	  SPARES_ODB=$$odb SPARE_BEYOND_OUT=$(SPARES_BEYOND).new $(OPENROAD) $(SPARES)/list_beyond.tcl \
	    || { rm -f $(SPARES_BEYOND).new; echo "spares-beyond-list: FAIL on $$level, $(SPARES_BEYOND) kept"; exit 1; }; \
	done
	@mv $(SPARES_BEYOND).new $(SPARES_BEYOND)
	@echo "spares-beyond-list: wrote $(SPARES_BEYOND), $$(grep -vc '^#' $(SPARES_BEYOND)) cells"

# Write the bad databases and lists. The check must fail the lane cases and
# pass the lane they started from, and the list's generator must refuse the
# cells moved beyond the bar and rewrite the project's list unchanged.
check-spares-cases:
	$(spares_no_limits)
	SPARES_ODB=$(SPARES_LANE_ODB) SPARE_BEYOND=$(SPARES_BEYOND) SPARE_CASES=$(SPARES_CASES) $(OPENROAD) tests/cases/spare_cases.tcl
	SPARES_ODB=$(SPARES_TOP_ODB) SPARE_BEYOND=$(SPARES_BEYOND) SPARE_CASES=$(SPARES_CASES) $(OPENROAD) tests/cases/spare_cases.tcl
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
	for case in $(SPARE_LIST_CASE_NAMES); do \
	  expected=$$(cat $(SPARES_CASES)/$$case.list.expect); \
	  echo "check-spares-cases: list_beyond.tcl must refuse $$case.odb with \"$$expected\""; \
	  rm -f $(SPARES_CASES)/$$case.list.tsv; \
	  SPARES_ODB=$(SPARES_CASES)/$$case.odb SPARE_BEYOND_OUT=$(SPARES_CASES)/$$case.list.tsv \
	    $(OPENROAD) $(SPARES)/list_beyond.tcl > $(SPARES_CASES)/$$case.list.log 2>&1; \
	  status=$$?; \
	  grep -F "list-beyond: $$expected" $(SPARES_CASES)/$$case.list.log; \
	  grep '^list-beyond: FAIL' $(SPARES_CASES)/$$case.list.log; \
	  if [ $$status -eq 0 ] || ! grep -qF "list-beyond: $$expected" $(SPARES_CASES)/$$case.list.log \
	      || [ -e $(SPARES_CASES)/$$case.list.tsv ]; then \
	    failed="$$failed $$case.list"; echo "check-spares-cases: list_beyond.tcl did not refuse $$case.odb for its cell"; fi; \
	done; \
	echo "check-spares-cases: $(SPARES_LANE_ODB) must pass"; \
	SPARES_ODB=$(SPARES_LANE_ODB) SPARE_BEYOND=$(SPARES_BEYOND) \
	  $(OPENROAD) $(SPARES)/check_spares.tcl > $(SPARES_CASES)/original.log 2>&1 || failed="$$failed original"; \
	grep -E '^check-spares: (PASS|FAIL)' $(SPARES_CASES)/original.log; \
	echo "check-spares-cases: list_beyond.tcl must rewrite $(SPARES_BEYOND) unchanged"; \
	$(MAKE) --no-print-directory spares-beyond-list SPARES_BEYOND=$(SPARES_CASES)/beyond_reach.tsv \
	  > $(SPARES_CASES)/beyond_reach.log 2>&1 || failed="$$failed rewrite"; \
	grep -E '^(list-beyond|spares-beyond-list): (PASS|FAIL)' $(SPARES_CASES)/beyond_reach.log; \
	if ! cmp $(SPARES_CASES)/beyond_reach.tsv $(SPARES_BEYOND); then \
	  failed="$$failed unchanged"; diff $(SPARES_BEYOND) $(SPARES_CASES)/beyond_reach.tsv | head -20; fi; \
	if [ -n "$$failed" ]; then echo "check-spares-cases: FAIL on$$failed, logs in $(SPARES_CASES)"; exit 1; fi; \
	echo "check-spares-cases: the check fails every bad case and passes the good lane, the list's generator refuses every moved cell and rewrites the list unchanged"

# Spare cells of the 125 MHz grade, which its own placement inserts. The
# grade adds points to release 1.2's grid and lists no cell beyond the bar,
# so every cell beyond it fails. SPARES_125_STAGE=4_place checks the placed
# levels.
.PHONY: check-spares-125 check-spares-125-cases

SPARES_125_STAGE ?= final
SPARES_125_LANE_ODB ?= $(BUILD_ROOT)/pds_lane_125/$(SPARES_125_STAGE).odb
SPARES_125_TOP_ODB ?= $(BUILD_ROOT)/pds_top_125/$(SPARES_125_STAGE).odb
SPARES_125_GRADE := flow/grade/spares.tcl
SPARES_125_CASES ?= $(BUILD_ROOT)/spare_cases_125
SPARE_125_CASE_NAMES := $(SPARE_CASE_NAMES) group_moved no_grade group_gone

check-spares-125:
	$(spares_no_limits)
	@failed=""; \
	for level in lane top; do \
	  if [ $$level = lane ]; then odb=$(SPARES_125_LANE_ODB); else odb=$(SPARES_125_TOP_ODB); fi; \
	  echo "check-spares-125: $$level, $$odb"; \
	  SPARES_ODB=$$odb SPARE_BEYOND=/dev/null SPARE_GRADE=$(SPARES_125_GRADE) $(OPENROAD) $(SPARES)/check_spares.tcl || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares-125: FAIL on$$failed"; exit 1; fi; \
	echo "check-spares-125: PASS on both levels"

# Write the bad databases of both levels into a folder each. The check must
# fail every case for its fault and pass both levels they started from. The
# no_grade case is checked without the grade's points and exists only where
# the grade adds any.
check-spares-125-cases:
	$(spares_no_limits)
	@failed=""; \
	for level in lane top; do \
	  if [ $$level = lane ]; then odb=$(SPARES_125_LANE_ODB); else odb=$(SPARES_125_TOP_ODB); fi; \
	  cases=$(SPARES_125_CASES)/$$level; \
	  rm -rf $$cases; mkdir -p $$cases; : > $$cases/none.tsv; \
	  echo "check-spares-125-cases: writing the cases of the $$level from $$odb"; \
	  SPARES_ODB=$$odb SPARE_BEYOND=$$cases/none.tsv SPARE_GRADE=$(SPARES_125_GRADE) SPARE_CASES=$$cases \
	    $(OPENROAD) tests/cases/spare_cases.tcl > $$cases/cases.log 2>&1 \
	    || { failed="$$failed $$level.cases"; tail -n 5 $$cases/cases.log; continue; }; \
	  for case in $(SPARE_125_CASE_NAMES); do \
	    if [ $$case = no_grade ] && [ ! -e $$cases/$$case.expect ]; then continue; fi; \
	    if [ ! -e $$cases/$$case.expect ]; then failed="$$failed $$level.$$case"; echo "check-spares-125-cases: $$level $$case was not written"; continue; fi; \
	    expected=$$(cat $$cases/$$case.expect); \
	    grade=$(SPARES_125_GRADE); if [ $$case = no_grade ]; then grade=; fi; \
	    echo "check-spares-125-cases: $$level $$case.odb must fail with \"$$expected\""; \
	    SPARES_ODB=$$cases/$$case.odb SPARE_BEYOND=$$cases/$$case.tsv SPARE_GRADE=$$grade \
	      $(OPENROAD) $(SPARES)/check_spares.tcl > $$cases/$$case.log 2>&1; \
	    status=$$?; \
	    grep -F "check-spares: $$expected" $$cases/$$case.log | head -n 1; \
	    grep '^check-spares: FAIL' $$cases/$$case.log; \
	    if [ $$status -eq 0 ] || ! grep -qF "check-spares: $$expected" $$cases/$$case.log; then \
	      failed="$$failed $$level.$$case"; echo "check-spares-125-cases: $$level $$case.odb was not failed for its fault"; fi; \
	  done; \
	  echo "check-spares-125-cases: $$odb must pass"; \
	  SPARES_ODB=$$odb SPARE_BEYOND=$$cases/none.tsv SPARE_GRADE=$(SPARES_125_GRADE) \
	    $(OPENROAD) $(SPARES)/check_spares.tcl > $$cases/original.log 2>&1 || failed="$$failed $$level.original"; \
	  grep -E '^check-spares: (PASS|FAIL)' $$cases/original.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares-125-cases: FAIL on$$failed, logs in $(SPARES_125_CASES)"; exit 1; fi; \
	echo "check-spares-125-cases: the check fails every bad case of both levels and passes both levels"
