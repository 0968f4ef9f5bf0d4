# Lane partition

# A grade (GRADE=125) builds its own levels from its own design files and
# functional constraints, with the same scripts
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_CLOCK_PS_125 := 8000
GRADE_CLOCK_PS_r15 := 8695
GRADE_ENV := $(if $(GRADE),GRADE=$(GRADE) CLOCK_PS=$(GRADE_CLOCK_PS_$(GRADE)))

# The grade's lane holds its interleave input registers in rows under the pin
# window, and both levels of the grade place their spares (flow/lane/place.tcl,
# flow/top/place.tcl)
GRADE_LANE_ENV_125 := LANE_HEIGHT=1088.64 IL_SKIP=3 IL_ROWS=10 IL_REACH=140 IL_GAP=3.84 SPARES=1

# Clock tree settings of the grade's lane: its interleave input registers are
# clocked late (flow/lane/cts.tcl, flow/lane/clock_balance.tcl)
GRADE_LANE_CTS_ENV_125 := IL_CLOCK_LATE=0.2 IL_CLOCK_BUFFER=sg13g2_buf_1
GRADE_TOP_ENV_125 := SPARES=1

# Release 1.5's top (GRADE=r15) is built the same way at the release clock,
# with its spares placed by the flow. Its constraints take axi_aresetn as an
# asynchronous input into the first stage of its synchronizer.
GRADE_TOP_ENV_r15 := SPARES=1 ASYNC_INPUTS=axi_aresetn ASYNC_STAGES=u_clocks.axi_reset_taken

LANE := $(BUILD_ROOT)/pds_lane$(GRADE_SUFFIX)
LANE_JSON := designs/pds_lane$(GRADE_SUFFIX).json
LANE_SDC := constraints/pds_lane$(GRADE_SUFFIX).func.sdc
LANE_RTL ?= $(if $(wildcard $(LANE_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_JSON)))
LANE_ENV := BUILD_DIR=$(LANE) $(GRADE_ENV) $(GRADE_LANE_ENV_$(GRADE)) $(GRADE_LANE_CTS_ENV_$(GRADE))
LANE_SETTINGS := $(if $(GRADE),$(LANE)/settings.env)
LANE_CTS_SETTINGS := $(if $(GRADE),$(LANE)/cts_settings.env)
GRADE_SPARE_SCRIPTS := $(if $(GRADE),flow/grade/spares.tcl flow/stage_setting.tcl flow/eco2/spares.tcl flow/eco2/grid.tcl flow/eco2/group.tcl flow/eco2/place.tcl flow/eco2/tie.tcl)

# Keep a grade's settings in a file, so that a changed setting reruns the
# stages that read it
$(LANE)/settings.env: FORCE
	@mkdir -p $(@D)
	@echo '$(GRADE_ENV) $(GRADE_LANE_ENV_$(GRADE)) $(GRADE_TOP_ENV_$(GRADE))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: settings of $(@D) changed"; fi

$(LANE)/cts_settings.env: FORCE
	@mkdir -p $(@D)
	@echo '$(GRADE_LANE_CTS_ENV_$(GRADE))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: clock tree settings of $(@D) changed"; fi
LANE_CORNERS := slow typ fast

.PHONY: synth floorplan pdn place early views check-floorplan

synth: $(LANE)/1_synth.v
floorplan: $(LANE)/2_floorplan.odb
pdn: $(LANE)/3_pdn.odb
place: $(LANE)/4_place.odb
views: $(LANE)/views/pds_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE)/views/pds_lane_$(corner).lib)

# Synthesis
$(LANE)/1_synth.sha: flow/synth.tcl $(LANE_RTL) $(LANE_SETTINGS) FORCE
	@test -n "$(LANE_RTL)" || { echo "make: no lane RTL, $(LANE_JSON) is missing"; exit 1; }
	$(hash_inputs)

$(LANE)/1_synth.v: $(LANE)/1_synth.sha
	$(call run_logged,DESIGN=pds_lane RTL_FILES="$(LANE_RTL)" $(LANE_ENV) $(YOSYS) -c flow/synth.tcl,$(LANE)/logs/1_synth.log)

# Floorplan, with the scan flops swapped in
$(LANE)/2_floorplan.sha: $(LANE)/1_synth.v flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/floorplan.tcl $(LANE_SDC) $(LANE_SETTINGS) FORCE
	$(hash_inputs)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sha
	$(call run_logged,$(LANE_ENV) $(OPENROAD) flow/lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

# Power grid
$(LANE)/3_pdn.sha: $(LANE)/2_floorplan.odb flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/pdn.tcl FORCE
	$(hash_inputs)

$(LANE)/3_pdn.odb: $(LANE)/3_pdn.sha
	$(call run_logged,$(LANE_ENV) $(OPENROAD) flow/lane/pdn.tcl,$(LANE)/logs/3_pdn.log)

# Global placement, repair and detailed placement
$(LANE)/4_place.sha: $(LANE)/3_pdn.odb flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/place.tcl $(LANE_SDC) $(LANE_SETTINGS) $(GRADE_SPARE_SCRIPTS) FORCE
	$(hash_inputs)

$(LANE)/4_place.odb: $(LANE)/4_place.sha
	$(call run_logged,$(LANE_ENV) $(OPENROAD) flow/lane/place.tcl,$(LANE)/logs/4_place.log)

# Constraints and taps against the lane's limits, before routing
early: $(LANE)/4_place.odb
	$(SIGNOFF) run signoff/pds_lane$(GRADE_SUFFIX).toml --early $(LANE)/4_place.odb --out $(LANE)/early -j $(THREADS)

# Views of the lane for the top: an abstract, the pin order, and a timing
# model and parasitics per corner, each in a session of its own. The views
# come from the final database, or from the placed one for the top's early
# placement in CI (LANE_VIEW_SOURCE=4_place). The views' SDC leaves out the
# driving cell, which write_timing_model would otherwise count into every arc.
LANE_VIEW_SOURCE ?= final

$(LANE)/5_views.sha: $(LANE)/$(LANE_VIEW_SOURCE).odb flow/platform.tcl $(SRAM_LIBS) flow/lane/views.tcl $(LANE_SDC) FORCE
	$(hash_inputs)

$(LANE)/views/pds_lane.sdc: $(LANE)/5_views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(LANE_SDC) > $@

$(LANE)/views/pds_lane.lef: $(LANE)/5_views.sha
	$(call run_logged,$(LANE_ENV) VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW=abstract $(OPENROAD) flow/lane/views.tcl,$(LANE)/logs/5_views_abstract.log)

$(LANE)/views/pds_lane_%.lib: $(LANE)/views/pds_lane.sdc
	$(call run_logged,$(LANE_ENV) VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW=timing CORNER=$* $(OPENROAD) flow/lane/views.tcl,$(LANE)/logs/5_views_$*.log)

# The registers' mean clock arrival comes with each timing model
$(LANE)/views/pds_lane_%_clock.tsv: $(LANE)/views/pds_lane_%.lib
	@test -s $@ || { echo "make: $@ is missing, the timing view's session writes it"; exit 1; }

# Floorplan and scan targets on the placed lane
check-floorplan: $(LANE)/4_place.odb
	LANE_ODB=$(LANE)/4_place.odb $(OPENROAD) tests/check_floorplan.tcl

# Clock tree and global route, with repair at the slow and fast corners
.PHONY: cts groute

cts: $(LANE)/5_cts.odb
groute: $(LANE)/6_groute.odb

$(LANE)/5_cts.sha: $(LANE)/4_place.odb flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/cts.tcl flow/lane/clock_balance.tcl $(LANE_SDC) $(LANE_SETTINGS) $(LANE_CTS_SETTINGS) FORCE
	$(hash_inputs)

$(LANE)/5_cts.odb: $(LANE)/5_cts.sha
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(OPENROAD) flow/lane/cts.tcl 2>&1 | tee $(LANE)/logs/5_cts.log | { grep --line-buffered -E '^(cts|check|platform):|^\[ERROR|^Error' || true; }

$(LANE)/6_groute.sha: $(LANE)/5_cts.odb flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/groute.tcl $(LANE_SDC) FORCE
	$(hash_inputs)

$(LANE)/6_groute.odb: $(LANE)/6_groute.sha
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) $(OPENROAD) flow/lane/groute.tcl 2>&1 | tee $(LANE)/logs/6_groute.log | { grep --line-buffered -E '^(groute|check|platform):|^\[ERROR|^Error' || true; }

# Detailed route, with antenna repair and fill
.PHONY: route final gds

route: $(LANE)/7_route.odb
final: $(LANE)/final.odb
gds: $(LANE)/final.gds

$(LANE)/7_route.sha: $(LANE)/6_groute.odb flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/route.tcl $(LANE_SDC) FORCE
	$(hash_inputs)

$(LANE)/7_route.odb: $(LANE)/7_route.sha
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) THREADS=$(THREADS) $(OPENROAD) flow/lane/route.tcl 2>&1 | tee $(LANE)/logs/7_route.log | { grep --line-buffered -E '^(route|check|platform):|^\[ERROR|^Error' || true; }

# Setup and hold repair on the routed database, with the changed nets
# routed again
.PHONY: eco
eco: $(LANE)/7_1_eco.odb

$(LANE)/7_1_eco.sha: $(LANE)/7_route.odb flow/platform.tcl flow/checks.tcl $(SRAM_LIBS) flow/lane/eco.sh flow/lane/eco.tcl flow/lane/eco_timing.tcl $(LANE_SDC) FORCE
	$(hash_inputs)

$(LANE)/7_1_eco.odb: $(LANE)/7_1_eco.sha
	@mkdir -p $(LANE)/logs
	$(LANE_ENV) THREADS=$(THREADS) bash flow/lane/eco.sh 2>&1 | tee $(LANE)/logs/7_1_eco.log

# Final database, netlist and GDS
$(LANE)/final.sha: $(LANE)/7_1_eco.odb flow/platform.tcl flow/checks.tcl flow/lane/final.tcl FORCE
	$(hash_inputs)

$(LANE)/final.odb: $(LANE)/final.sha
	$(call run_logged,$(LANE_ENV) $(OPENROAD) flow/lane/final.tcl,$(LANE)/logs/8_final.log)

LANE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LANE_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Stream again only when the database, the script or a cell layout changes,
# since the top's and the lane's sign-off compare the file's content
$(LANE)/final_gds.sha: $(LANE)/final.odb flow/stream.py $(LANE_LEFS) $(LANE_GDS) FORCE
	$(hash_inputs)

$(LANE)/final.gds: $(LANE)/final_gds.sha
	$(call run_logged,$(STREAM) flow/stream.py pds_lane $(LANE)/final.def $@ "$(LANE_LEFS)" "$(LANE_GDS)",$(LANE)/logs/8_stream.log)
