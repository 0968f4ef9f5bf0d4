# Cross runs of the 125 MHz grade's bench and RTL against release 1.4's

GRADE_CROSS := $(BUILD_ROOT)/pds_top_125/cross
RELEASE_PERIOD_NS := 8.695

# Patches of each copy
CROSS_GRADE_BENCH := $(ECO4_PATCHES) $(GRADE_BENCH_PATCHES)
CROSS_GRADE := $(ECO4_PATCHES) $(GRADE_RTL_PATCHES) $(GRADE_BENCH_PATCHES)
CROSS_RELEASE_BENCH := $(ECO4_PATCHES) $(GRADE_RTL_PATCHES)

# Bad RTL for the cases: the halt taken one edge late, and CTRL read with
# its two bits swapped
CROSS_HALT_LATE := tests/cases/halt_one_edge_late.patch
CROSS_CTRL_SWAPPED := tests/cases/ctrl_read_swapped.patch

# Copy, write the cases and run every entry of the design file's bench
# (name, patches, generator options, periods)
define cross_run
	@echo "cross: $(1): $(words $(2)) patches, cases $(if $(3),$(3),as in release 1.4), periods $(4) ns"
	$(call grade_copy,$(GRADE_CROSS)/$(1)/src,$(2))
	$(call grade_cases,$(GRADE_CROSS)/$(1)/src,$(3))
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) flow/grade_cross.sh $(GRADE_CROSS)/$(1)/src $(4)
endef

.PHONY: grade-cross cross-grade-bench-1.4-rtl cross-grade-bench-grade-rtl cross-1.4-bench-grade-rtl
.PHONY: grade-cross-cases cross-grade-bench-1.4-rtl-cases cross-grade-bench-grade-rtl-cases cross-1.4-bench-grade-rtl-cases

# The grade's bench on release 1.4's RTL
cross-grade-bench-1.4-rtl:
	$(call cross_run,grade_bench_1_4_rtl,$(CROSS_GRADE_BENCH),--period-ns $(GRADE_PERIOD_NS),$(GRADE_PERIOD_NS))

# The grade's bench on the grade's RTL
cross-grade-bench-grade-rtl:
	$(call cross_run,grade_bench_grade_rtl,$(CROSS_GRADE),--period-ns $(GRADE_PERIOD_NS),$(GRADE_PERIOD_NS))

# Release 1.4's bench and cases on the grade's RTL, at both periods. The
# bench counts the stage clock in core cycles, so at 8.000 ns it runs the
# same cycles with samples 92.2 ns apart.
cross-1.4-bench-grade-rtl:
	$(call cross_run,release_bench_grade_rtl,$(CROSS_RELEASE_BENCH),,$(RELEASE_PERIOD_NS) $(GRADE_PERIOD_NS))

grade-cross:
	@failed=""; \
	for target in cross-grade-bench-1.4-rtl cross-grade-bench-grade-rtl cross-1.4-bench-grade-rtl; do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "cross: FAIL:$$failed"; exit 1; fi; \
	echo "cross: PASS, all three cross runs"

# Each cross run fails on a bad copy. The halt taken one edge late shows
# only in the late run, whose timed writes land at a window sample's edge.
cross-grade-bench-1.4-rtl-cases:
	$(call grade_copy,$(GRADE_CROSS)/grade_bench_1_4_rtl_bad/src,$(CROSS_GRADE_BENCH) $(CROSS_HALT_LATE))
	$(call grade_cases,$(GRADE_CROSS)/grade_bench_1_4_rtl_bad/src,--period-ns $(GRADE_PERIOD_NS))
	! THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) flow/grade_cross.sh $(GRADE_CROSS)/grade_bench_1_4_rtl_bad/src \
	  $(GRADE_PERIOD_NS) | tee $(GRADE_CROSS)/grade_bench_1_4_rtl_bad/cross.log
	grep -q 'test=late at $(GRADE_PERIOD_NS) ns: FAIL' $(GRADE_CROSS)/grade_bench_1_4_rtl_bad/cross.log
	grep -q 'FAIL, 1 of 12 runs failed' $(GRADE_CROSS)/grade_bench_1_4_rtl_bad/cross.log
	@echo "cross-cases: the grade's bench fails release 1.4's RTL with the halt one edge late, in the late run alone"

cross-grade-bench-grade-rtl-cases:
	$(call grade_copy,$(GRADE_CROSS)/grade_bench_grade_rtl_bad/src,$(CROSS_GRADE) $(CROSS_HALT_LATE))
	$(call grade_cases,$(GRADE_CROSS)/grade_bench_grade_rtl_bad/src,--period-ns $(GRADE_PERIOD_NS))
	! THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) flow/grade_cross.sh $(GRADE_CROSS)/grade_bench_grade_rtl_bad/src \
	  $(GRADE_PERIOD_NS) | tee $(GRADE_CROSS)/grade_bench_grade_rtl_bad/cross.log
	grep -q 'test=late at $(GRADE_PERIOD_NS) ns: FAIL' $(GRADE_CROSS)/grade_bench_grade_rtl_bad/cross.log
	@echo "cross-cases: the grade's bench fails the grade's RTL with the halt one edge late"

cross-1.4-bench-grade-rtl-cases:
	$(call grade_copy,$(GRADE_CROSS)/release_bench_grade_rtl_bad/src,$(CROSS_RELEASE_BENCH) $(CROSS_CTRL_SWAPPED))
	$(call grade_cases,$(GRADE_CROSS)/release_bench_grade_rtl_bad/src,)
	! THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) flow/grade_cross.sh $(GRADE_CROSS)/release_bench_grade_rtl_bad/src \
	  $(RELEASE_PERIOD_NS) $(GRADE_PERIOD_NS) | tee $(GRADE_CROSS)/release_bench_grade_rtl_bad/cross.log
	grep -q 'test=config at $(RELEASE_PERIOD_NS) ns: FAIL' $(GRADE_CROSS)/release_bench_grade_rtl_bad/cross.log
	grep -q 'test=config at $(GRADE_PERIOD_NS) ns: FAIL' $(GRADE_CROSS)/release_bench_grade_rtl_bad/cross.log
	@echo "cross-cases: release 1.4's bench fails the grade's RTL with CTRL read swapped, in the config run"

grade-cross-cases:
	@failed=""; \
	for target in cross-grade-bench-1.4-rtl-cases cross-grade-bench-grade-rtl-cases cross-1.4-bench-grade-rtl-cases; do \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "cross-cases: FAIL:$$failed"; exit 1; fi; \
	echo "cross-cases: PASS, every cross run failed on its bad copy"
