# Release 1.3 against release 1.2, layer by layer on the assembled top GDS

.PHONY: check-eco3-layers check-eco3-layers-cases

LAYERS_BEFORE ?= $(BUILD_ROOT)/pds_top_eco2/final.gds
LAYERS_AFTER ?= $(BUILD_ROOT)/pds_top_eco3/final.gds
LAYERS_JUMPERS ?= $(BUILD_ROOT)/pds_top_eco3/reports/eco3_jumpers.tsv
LAYERS_REPORT ?= $(BUILD_ROOT)/pds_top_eco3/reports/eco3_layers.rpt
LAYERS_ALLOWED ?= 50/0,66/0,67/0
LAYERS_CASES ?= $(BUILD_ROOT)/eco3_cases

# Only Metal4, Via4 and Metal5 of the top may change, and only inside the
# windows of the jumper table
check-eco3-layers:
	$(STREAM) $(LAYOUT_CHECKS)/gds_layers.py --before $(LAYERS_BEFORE) --after $(LAYERS_AFTER) --top pds_top \
	  --jumpers $(LAYERS_JUMPERS) --allow $(LAYERS_ALLOWED) --report $(LAYERS_REPORT)

# Run the check on one case and hold its exit status and last line: name,
# after GDS, jumper table, exit status, pattern of the last line
define layers_case
$(STREAM) $(LAYOUT_CHECKS)/gds_layers.py --before $(LAYERS_BEFORE) --after $(2) --top pds_top --jumpers $(3) \
  --allow $(LAYERS_ALLOWED) --report $(LAYERS_CASES)/$(1).rpt > $(LAYERS_CASES)/$(1).log 2>&1; \
status=$$?; last=$$(tail -n 1 $(LAYERS_CASES)/$(1).log); \
if [ $$status -eq $(4) ] && grep -q '$(5)' <<< "$$last"; then echo "check-eco3-layers-cases: $(1), $$last"; \
else echo "check-eco3-layers-cases: $(1) gave exit status $$status and $$last"; failed="$$failed $(1)"; fi
endef

# The check must fail a moved Metal2 shape, a Metal4 shape outside the
# windows, a missing GDS and a bad table line, and pass the release 1.2 GDS
# against itself with no jumpers
check-eco3-layers-cases:
	@mkdir -p $(LAYERS_CASES)
	@rm -f $(LAYERS_CASES)/missing.gds
	$(STREAM) tests/cases/gds_moved_shape.py --input $(LAYERS_BEFORE) --output $(LAYERS_CASES)/moved_metal2.gds
	$(STREAM) tests/cases/gds_moved_shape.py --input $(LAYERS_BEFORE) --output $(LAYERS_CASES)/metal4_outside.gds \
	  --layer 50/0 --add 1001,1401,1003,1403 --add 2000,1400,2002,1402
	@printf 'net\tx1_um\ty1_um\tx2_um\ty2_um\ncase_net\t1000\t1400\t1010\n' > $(LAYERS_CASES)/short_line.tsv
	@failed=""; \
	$(call layers_case,moved_metal2,$(LAYERS_CASES)/moved_metal2.gds,tests/cases/eco3_jumpers_none.tsv,1,^check-eco3-layers: FAIL.*Metal2 10/0 is not allowed); \
	$(call layers_case,metal4_outside,$(LAYERS_CASES)/metal4_outside.gds,tests/cases/eco3_jumpers_one_window.tsv,1,^check-eco3-layers: FAIL.*window test.*Metal4 50/0.*outside every jumper window); \
	$(call layers_case,missing_after,$(LAYERS_CASES)/missing.gds,tests/cases/eco3_jumpers_none.tsv,1,^check-eco3-layers: FAIL.*cannot read); \
	$(call layers_case,short_line,$(LAYERS_BEFORE),$(LAYERS_CASES)/short_line.tsv,1,^check-eco3-layers: FAIL.*line 2 does not hold); \
	$(call layers_case,unchanged,$(LAYERS_BEFORE),tests/cases/eco3_jumpers_none.tsv,0,^check-eco3-layers: PASS); \
	if [ -n "$$failed" ]; then echo "check-eco3-layers-cases: FAIL on$$failed, logs in $(LAYERS_CASES)"; exit 1; fi; \
	echo "check-eco3-layers-cases: PASS, the check fails all four bad inputs and passes the unchanged GDS"
