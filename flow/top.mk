# Top level

TOP := $(BUILD_ROOT)/pds_top$(GRADE_SUFFIX)
TOP_JSON := designs/pds_top$(GRADE_SUFFIX).json
TOP_SDC := $(firstword $(wildcard constraints/pds_top$(GRADE_SUFFIX).func.sdc) constraints/pds_top.func.sdc)
TOP_RTL ?= $(if $(wildcard $(TOP_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)))
LANE_VIEWS := $(LANE)/views
TOP_ENV := BUILD_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) $(GRADE_ENV) $(GRADE_TOP_ENV_$(GRADE))
TOP_LANE_VIEWS := $(LANE_VIEWS)/pds_lane.lef $(LANE_VIEWS)/pds_lane_slow.lib

.PHONY: top-synth top-floorplan top-pdn top-place top-early check-top-floorplan

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# Synthesis, with the lanes left as black boxes for their hardened views
$(TOP)/1_synth.sha: flow/synth.tcl $(TOP_RTL) $(LANE_SETTINGS) FORCE
	@test -n "$(TOP_RTL)" || { echo "make: no top RTL, $(TOP_JSON) is missing"; exit 1; }
	$(hash_inputs)

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	$(call run_logged,DESIGN=pds_top RTL_FILES="--blackboxed-module pds_lane $(TOP_RTL)" BUILD_DIR=$(TOP) $(GRADE_ENV) $(YOSYS) -c flow/synth.tcl,$(TOP)/logs/1_synth.log)

# Floorplan, with the lanes placed and the scan flops swapped in
$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(TOP_LANE_VIEWS) flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/floorplan.tcl $(TOP_SDC) FORCE
	$(hash_inputs)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	$(call run_logged,$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

# Power grid
$(TOP)/3_pdn.sha: $(TOP)/2_floorplan.odb $(TOP_LANE_VIEWS) flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/pdn.tcl FORCE
	$(hash_inputs)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.sha
	$(call run_logged,$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl,$(TOP)/logs/3_pdn.log)

# Global placement, repair and detailed placement, timed with the lane's
# view from its placed database
$(TOP)/4_place.sha: $(TOP)/3_pdn.odb $(TOP_LANE_VIEWS) flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/place.tcl $(TOP_SDC) $(LANE_SETTINGS) $(GRADE_SPARE_SCRIPTS) FORCE
	$(hash_inputs)

$(TOP)/4_place.odb: $(TOP)/4_place.sha
	$(call run_logged,$(TOP_ENV) $(OPENROAD) flow/top/place.tcl,$(TOP)/logs/4_place.log)

# Constraints against the top's limits, before routing
top-early: $(TOP)/4_place.odb
	$(SIGNOFF) run signoff/pds_top$(GRADE_SUFFIX).toml --early $(TOP)/4_place.odb --out $(TOP)/early -j $(THREADS)

# Floorplan, grid and scan targets on the placed top
check-top-floorplan: $(TOP)/4_place.odb
	TOP_ODB=$(TOP)/4_place.odb $(OPENROAD) tests/check_top_floorplan.tcl

# Clock tree, routing and the final database, timed with the lane's views at
# the slow and fast corners
.PHONY: top-cts top-groute top-route top-eco top-final top-gds

TOP_LANE_TIMING := $(TOP_LANE_VIEWS) $(LANE_VIEWS)/pds_lane_fast.lib $(LANE_VIEWS)/pds_lane_slow_clock.tsv $(LANE_VIEWS)/pds_lane_fast_clock.tsv

top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_groute.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/7_1_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

$(TOP)/5_cts.sha: $(TOP)/4_place.odb $(TOP_LANE_TIMING) flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/cts.tcl flow/top/arrivals.tcl $(TOP_SDC) FORCE
	$(hash_inputs)

$(TOP)/5_cts.odb: $(TOP)/5_cts.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP)/logs/5_cts.log | { grep --line-buffered -E '^(cts|check|platform):|^\[ERROR|^Error' || true; }

$(TOP)/6_groute.sha: $(TOP)/5_cts.odb $(TOP_LANE_TIMING) flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/groute.tcl flow/top/hold.tcl flow/top/arrivals.tcl $(TOP_SDC) FORCE
	$(hash_inputs)

# Global route with setup repair at both corners, then hold repair in a
# session of the fast corner alone
$(TOP)/6_groute.odb: $(TOP)/6_groute.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(OPENROAD) flow/top/groute.tcl 2>&1 | tee $(TOP)/logs/6_groute.log | { grep --line-buffered -E '^(groute|check|platform):|^\[ERROR|^Error' || true; }
	$(TOP_ENV) CORNER=fast $(OPENROAD) flow/top/hold.tcl 2>&1 | tee $(TOP)/logs/6_hold.log | { grep --line-buffered -E '^(hold|check|platform):|^\[ERROR|^Error' || true; }

$(TOP)/7_route.sha: $(TOP)/6_groute.odb $(TOP_LANE_TIMING) flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/route.tcl flow/top/route_check.tcl flow/top/markers.tcl $(TOP_SDC) FORCE
	$(hash_inputs)

$(TOP)/7_route.odb: $(TOP)/7_route.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) flow/top/route.tcl 2>&1 | tee $(TOP)/logs/7_route.log | { grep --line-buffered -E '^(route|check|platform):|^\[ERROR|^Error' || true; }
	$(TOP_ENV) THREADS=$(THREADS) $(OPENROAD) flow/top/route_check.tcl 2>&1 | tee $(TOP)/logs/7_route_check.log | { grep --line-buffered -E '^(route_check|platform):|^\[ERROR|^Error' || true; }

# Hold ECO on the routed wires. Each round extracts the wires, times them in
# every mode at every corner in sessions of their own, and puts delay cells
# in front of the endpoints short of hold, with an incremental route.
$(TOP)/7_1_eco.sha: $(TOP)/7_route.odb $(LANE_VIEWS)/pds_lane_slow.lib $(LANE_VIEWS)/pds_lane_typ.lib $(LANE_VIEWS)/pds_lane_fast.lib flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/top/eco.sh flow/top/eco_extract.tcl flow/top/eco_check.tcl flow/top/eco.tcl $(TOP_SDC) constraints/pds_top.scan.sdc FORCE
	$(hash_inputs)

$(TOP)/7_1_eco.odb: $(TOP)/7_1_eco.sha
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) THREADS=$(THREADS) flow/top/eco.sh 2>&1 | tee $(TOP)/logs/7_1_eco.log | { grep --line-buffered -E '^(eco|eco_check|check|platform):|^\[ERROR|^Error' || true; }

$(TOP)/final.sha: $(TOP)/7_1_eco.odb flow/platform.tcl flow/checks.tcl flow/top/final.tcl FORCE
	$(hash_inputs)

$(TOP)/final.odb: $(TOP)/final.sha
	$(call run_logged,$(TOP_ENV) $(OPENROAD) flow/top/final.tcl,$(TOP)/logs/8_final.log)

# Assembled GDS, with each lane's own layout
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/pds_lane.lef
TOP_LANE_GDS := $(LANE)/final.gds
TOP_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(TOP_LANE_GDS)

$(TOP)/final_gds.sha: $(TOP)/final.odb flow/stream.py $(TOP_LEFS) $(TOP_GDS) FORCE
	$(hash_inputs)

$(TOP)/final.gds: $(TOP)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_top $(TOP)/final.def $@ "$(TOP_LEFS)" "$(TOP_GDS)",$(TOP)/logs/8_stream.log)

# The route stage's marker count on its cases
.PHONY: check-route-markers-cases
check-route-markers-cases:
	$(OPENROAD) tests/route_markers_cases.tcl
