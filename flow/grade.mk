# Release 2.0: the 125 MHz grade of release 1.4

GRADE_SRC := $(BUILD_ROOT)/pds_top_125/src
GRADE_RTL_PATCHES := $(sort $(wildcard grade/125/rtl/*.patch))
GRADE_BENCH_PATCHES := $(sort $(wildcard grade/125/bench/*.patch))

# Copy the sources and apply a patch list. Release 1.1's and release 1.4's
# patches come first, then the grade's, in the order given.
define grade_copy
	@rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests
	@mkdir -p $(1)/tests
	@cp -r rtl tb model $(1)/
	@cp -r tests/cases $(1)/tests/
	@for patch in $(2); do \
	  echo "grade: applying $$patch to $(1)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	@touch $(1)/applied
endef

# Write a copy's cases with its own generator, and read each back with its
# own model
define grade_cases
	@rm -f $(1)/cases.log
	@echo "grade: writing the cases of $(1)"
	@cd $(1) && python3 model/gen_cases.py > cases.log.new 2>&1 || { tail -n 20 cases.log.new; exit 1; }
	@cd $(1) && for case in tests/cases/*.case; do \
	  python3 model/pds_model.py $$case > model.log 2>&1 && tail -n 1 model.log | tee -a cases.log.new | grep -q '^MODEL OK' || { tail -n 5 model.log; exit 1; }; \
	done
	@rm -f $(1)/model.log
	@mv $(1)/cases.log.new $(1)/cases.log
	@grep -c '^MODEL OK' $(1)/cases.log | sed 's|^|grade: cases of $(1) read back by the model: |'
endef

.PHONY: grade-src

# The grade's RTL, bench, model and cases
grade-src: $(GRADE_SRC)/cases.log

$(GRADE_SRC)/applied.sha: $(ECO1_ORIGINALS) $(ECO4_PATCHES) $(GRADE_RTL_PATCHES) $(GRADE_BENCH_PATCHES) FORCE
	$(hash_inputs)

$(GRADE_SRC)/applied: $(GRADE_SRC)/applied.sha
	$(call grade_copy,$(GRADE_SRC),$(ECO4_PATCHES) $(GRADE_RTL_PATCHES) $(GRADE_BENCH_PATCHES))

$(GRADE_SRC)/cases.log: $(GRADE_SRC)/applied
	$(call grade_cases,$(GRADE_SRC))

# The copy's files come with its patches
$(GRADE_SRC)/rtl/%.sv: $(GRADE_SRC)/applied ;
$(GRADE_SRC)/tb/%.sv: $(GRADE_SRC)/applied ;

# The grade's levels through placement, with the lane's views from its placed
# database for the top
.PHONY: grade-place

grade-place:
	$(MAKE) --no-print-directory GRADE=125 place
	$(MAKE) --no-print-directory GRADE=125 LANE_VIEW_SOURCE=4_place views
	$(MAKE) --no-print-directory GRADE=125 LANE_VIEW_SOURCE=4_place top-place
