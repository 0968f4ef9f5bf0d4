# Jewelwing-PDS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BUILD_ROOT := build
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys
SIGNOFF := signoff
STREAM := $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR := $(BUILD_ROOT)/kit
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

.PHONY: FORCE

# Rewrite a stage's input hash only when the content of its inputs changes, so
# that a stage reruns on content and not on file dates
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "make: inputs of $(@F) changed"; fi
endef

# Run a tool into its log and show the flow's own progress lines
define run_logged
@mkdir -p $(dir $(2))
@echo "make: $(notdir $(basename $(2))) started, log $(2)"
@$(1) 2>&1 | tee $(2) | { grep --line-buffered -E '^(synth|floorplan|pdn|place|views|check|platform|final|stream):|^\[ERROR|^Error|worst slack|^tns' || true; }
endef

# Copy the SRAM's Liberty with the read data capacitance limit in picofarads,
# as the file's unit says. The kit writes 6.4e-14, which stops repair_design
# (RSZ-0169).
$(KIT_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	@echo "make: SRAM Liberty $(@F)"
	@sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	@grep -q 'max_capacitance  : "0.064"' $@

.PHONY: kit-libs
kit-libs: $(SRAM_LIBS)

include flow/lane.mk
include flow/top.mk
include flow/scan.mk
include flow/reset.mk
include flow/flat.mk
include flow/checks.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/spares.mk
include flow/eco3.mk
include flow/layers.mk
include flow/ratios.mk
include flow/eco4.mk
include flow/grade.mk
include flow/grade_equiv.mk
include flow/grade_bench.mk
include flow/reset_crossing.mk
include flow/r15.mk
include flow/r16.mk
include flow/r17.mk
include flow/r18.mk

# Checks run on every landing
.PHONY: ci
ci:
	THREADS=$(THREADS) tests/run_ci.sh

# Layout pictures of the placed and routed levels for runs/
.PHONY: pictures route-pictures
pictures: runs/pds_lane_place.png runs/pds_top_place.png
route-pictures: runs/pds_lane_route.png runs/pds_top_route.png

runs/pds_lane_route.png: $(BUILD_ROOT)/pds_lane/final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD_ROOT)/pds_lane/final.def -rd png_file=$@ -rd extra_lefs= -rd width=800 -rd height=508

runs/pds_top_route.png: $(BUILD_ROOT)/pds_top/final.odb flow/top_picture.py
	klayout -zz -r flow/top_picture.py -rd def_file=$(BUILD_ROOT)/pds_top/final.def -rd png_file=$@ -rd extra_lefs=$(abspath $(BUILD_ROOT)/pds_lane/views/pds_lane.lef) -rd width=800 -rd height=400

runs/pds_lane_place.png: $(BUILD_ROOT)/pds_lane/4_place.odb flow/picture.tcl flow/picture.py
	ODB=$< DEF=$(BUILD_ROOT)/pds_lane/reports/4_place.def $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD_ROOT)/pds_lane/reports/4_place.def -rd png_file=$@ -rd extra_lefs= -rd width=800 -rd height=522

runs/pds_top_place.png: $(BUILD_ROOT)/pds_top/4_place.odb flow/picture.tcl flow/picture.py
	ODB=$< DEF=$(BUILD_ROOT)/pds_top/reports/4_place.def $(OPENROAD) flow/picture.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD_ROOT)/pds_top/reports/4_place.def -rd png_file=$@ -rd extra_lefs=$(abspath $(BUILD_ROOT)/pds_lane/views/pds_lane.lef) -rd width=800 -rd height=400

# Every level of every release to GDS, the sign-off command at each level,
# and the project's own checks on each release's databases. Steps that don't
# need each other's output run side by side (flow/signoff.sh).
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-lane signoff-top own-checks

signoff-lane: $(LANE)/final.gds views
	$(SIGNOFF) run signoff/pds_lane.toml --out $(SIGNOFF_OUT)/pds_lane -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: $(TOP)/final.gds
	$(SIGNOFF) run signoff/pds_top.toml --out $(SIGNOFF_OUT)/pds_top -j $(THREADS) $(SIGNOFF_FLAGS)

own-checks: $(LANE)/final.odb $(TOP)/final.odb
	@failed=""; \
	for target in scan-flush reset-sim flat-timing check-clock-arrival check-utilization check-channels check-tm2 check-notch check-clock-slew check-ir check-antenna-strict check-antenna-strict-cases; do \
	  echo "make: $$target"; \
	  $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make: own checks failed:$$failed"; exit 1; fi; \
	echo "make: own checks passed"

SIDE_THREADS ?= 4
signoff:
	THREADS=$(THREADS) SIDE_THREADS=$(SIDE_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" BUILD_ROOT=$(BUILD_ROOT) flow/signoff.sh
