# Antenna ratios of listed nets by the stricter deck

.PHONY: antenna-ratios antenna-ratios-lane antenna-ratio-table antenna-ratios-cases

RATIOS_GDS ?= $(ANTENNA_GDS)
RATIOS_TOPCELL ?= $(ANTENNA_TOPCELL)
RATIOS_TOP_ODB ?= $(ANTENNA_TOP_ODB)
RATIOS_LANE_ODB ?= $(ANTENNA_LANE_ODB)
RATIOS_DIR ?= $(dir $(RATIOS_GDS))antenna_ratios
RATIOS_LANE_DIR ?= $(RATIOS_DIR)/lane

# The stricter deck with every gate inside the windows put out in one
# section, Ant.ratios, once all cumulative ratios are known. The windows are
# the boxes of the listed gates, so the deck still evaluates every net but
# reports only the gates inside them.
ANTENNA_RATIOS_SED = -e '/^ar_all_layers = (.*)\.merged_props$$/r $(LAYOUT_CHECKS)/antenna_windows.rb' \
  -e "s/^ar_all_layers\.forget$$/ar_all_layers.output('Ant.ratios', 'Antenna ratios of every gate inside the windows')\n&/"
antenna_ratios_edited = [ $$(grep -c '^ar_all_layers = ar_all_layers.and(windows, props_copy)$$' $(1)) -eq 1 ] && \
  [ $$(grep -c "^ar_all_layers.output('Ant.ratios'" $(1)) -eq 1 ]

antenna-ratios:
	@test -r $(ANTENNA_DECKS)/antenna.drc || { echo "antenna-ratios: FAIL, no $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	@mkdir -p $(RATIOS_DIR)
	@rm -f $(addprefix $(RATIOS_DIR)/,strict.drc ratios.drc windows.txt antenna.lyrdb antenna.log klayout.log ratios.tsv named.tsv)

# Write the stricter deck as check-antenna-strict does, then its ratio copy
	sed $(ANTENNA_STRICT_SED) $(ANTENNA_DECKS)/antenna.drc > $(RATIOS_DIR)/strict.drc
	@$(call antenna_strict_edited,$(RATIOS_DIR)/strict.drc) || \
	  { echo "antenna-ratios: FAIL, the kit's deck no longer takes the stricter edit"; exit 1; }
	sed $(ANTENNA_RATIOS_SED) $(RATIOS_DIR)/strict.drc > $(RATIOS_DIR)/ratios.drc
	@$(call antenna_ratios_edited,$(RATIOS_DIR)/ratios.drc) || \
	  { echo "antenna-ratios: FAIL, the stricter deck no longer takes the ratio edit"; exit 1; }

# Box every listed gate, run the deck and name its groups
	@for input in "$(RATIOS_GDS)" "$(RATIOS_NETS)" "$(RATIOS_LANE_ODB)"; do \
	  test -n "$$input" -a -r "$$input" || { echo "antenna-ratios: FAIL, cannot read '$$input'"; exit 1; }; \
	done
	STEP=windows NETS=$(RATIOS_NETS) TOPCELL=$(RATIOS_TOPCELL) TOP_ODB=$(RATIOS_TOP_ODB) LANE_ODB=$(RATIOS_LANE_ODB) \
	  WINDOWS=$(RATIOS_DIR)/windows.txt $(OPENROAD) $(LAYOUT_CHECKS)/antenna_windows.tcl
	klayout -b -r $(RATIOS_DIR)/ratios.drc -rd input=$(abspath $(RATIOS_GDS)) -rd topcell=$(RATIOS_TOPCELL) \
	  -rd windows=$(abspath $(RATIOS_DIR))/windows.txt -rd report=$(abspath $(RATIOS_DIR))/antenna.lyrdb \
	  -rd threads=$(THREADS) -rd log=$(abspath $(RATIOS_DIR))/antenna.log \
	  > $(RATIOS_DIR)/klayout.log 2>&1 || { tail -n 5 $(RATIOS_DIR)/klayout.log; echo "antenna-ratios: FAIL, the deck stopped"; exit 1; }
	$(STREAM) $(LAYOUT_CHECKS)/antenna_ratios.py --report $(RATIOS_DIR)/antenna.lyrdb --out $(RATIOS_DIR)/ratios.tsv
	STEP=name WINDOWS=$(RATIOS_DIR)/windows.txt RATIOS=$(RATIOS_DIR)/ratios.tsv OUT=$(RATIOS_DIR)/named.tsv \
	  $(OPENROAD) $(LAYOUT_CHECKS)/antenna_windows.tcl

# The lane inputs on the lane's own GDS
antenna-ratios-lane:
	$(MAKE) --no-print-directory antenna-ratios RATIOS_GDS=$(RATIOS_LANE_ODB:.odb=.gds) RATIOS_TOPCELL=pds_lane \
	  RATIOS_DIR=$(RATIOS_LANE_DIR)

# Ratios before and after the release's cuts, with the lane's own share
RATIOS_BEFORE ?= $(RATIOS_DIR)/named.tsv
RATIOS_LANE ?= $(RATIOS_LANE_DIR)/named.tsv
RATIOS_TABLE ?= $(RATIOS_DIR)/table.txt
RATIOS_LIMIT ?= 200

antenna-ratio-table:
	$(STREAM) flow/eco3/ratio_table.py --nets $(RATIOS_NETS) --before $(RATIOS_BEFORE) --lane $(RATIOS_LANE) \
	  --limit $(RATIOS_LIMIT) --out $(RATIOS_TABLE) --tsv $(RATIOS_TABLE:.txt=.tsv) \
	  $(if $(RATIOS_AFTER),--after $(RATIOS_AFTER)) $(if $(RATIOS_REQUIRE_UNDER),--require-under $(RATIOS_REQUIRE_UNDER))

# The table fails on a gate it has no row for and on a net left at the limit,
# the naming on a box with no group or two, the summary on a missing value
# and the target on a kit deck without the line that the windows follow
RATIOS_CASES ?= $(BUILD_ROOT)/antenna_ratio_cases
RATIO_CASE := tests/cases/antenna_ratio

antenna-ratios-cases:
	@mkdir -p $(RATIOS_CASES)
	@echo "antenna-ratios-cases: a listed gate without a row"
	! $(STREAM) flow/eco3/ratio_table.py --nets $(RATIO_CASE)_nets_unknown_gate.tsv --before $(RATIO_CASE)_before.tsv \
	  --lane $(RATIO_CASE)_lane.tsv --out $(RATIOS_CASES)/unknown_gate.txt --tsv $(RATIOS_CASES)/unknown_gate.tsv \
	  > $(RATIOS_CASES)/unknown_gate.log 2>&1
	grep -q "ratio-table: FAIL, .*hold99999 has no row" $(RATIOS_CASES)/unknown_gate.log
	@echo "antenna-ratios-cases: a net at the limit after the cuts"
	! $(STREAM) flow/eco3/ratio_table.py --nets $(RATIO_CASE)_nets.tsv --before $(RATIO_CASE)_before.tsv \
	  --lane $(RATIO_CASE)_lane.tsv --after $(RATIO_CASE)_after_over.tsv --require-under 200 \
	  --out $(RATIOS_CASES)/after_over.txt --tsv $(RATIOS_CASES)/after_over.tsv > $(RATIOS_CASES)/after_over.log 2>&1
	grep -qF 'ratio-table: FAIL, 1 net at or over 200 after the cuts: net13267 (200.0)' $(RATIOS_CASES)/after_over.log
	@echo "antenna-ratios-cases: every net under the limit after the cuts"
	$(STREAM) flow/eco3/ratio_table.py --nets $(RATIO_CASE)_nets.tsv --before $(RATIO_CASE)_before.tsv \
	  --lane $(RATIO_CASE)_lane.tsv --after $(RATIO_CASE)_after_under.tsv --require-under 200 \
	  --out $(RATIOS_CASES)/after_under.txt --tsv $(RATIOS_CASES)/after_under.tsv > $(RATIOS_CASES)/after_under.log 2>&1
	grep -q "ratio-table: PASS" $(RATIOS_CASES)/after_under.log
	@echo "antenna-ratios-cases: a box that holds no group"
	! STEP=name WINDOWS=$(RATIO_CASE)_windows_empty.txt RATIOS=$(RATIO_CASE)_groups.tsv OUT=$(RATIOS_CASES)/named.tsv \
	  $(OPENROAD) $(LAYOUT_CHECKS)/antenna_windows.tcl > $(RATIOS_CASES)/empty_box.log 2>&1
	grep -q "antenna_windows: FAIL, no gate group lies inside the box of wire13858" $(RATIOS_CASES)/empty_box.log
	@echo "antenna-ratios-cases: a box that holds two groups with metal"
	! STEP=name WINDOWS=$(RATIO_CASE)_windows_two.txt RATIOS=$(RATIO_CASE)_groups.tsv OUT=$(RATIOS_CASES)/named.tsv \
	  $(OPENROAD) $(LAYOUT_CHECKS)/antenna_windows.tcl > $(RATIOS_CASES)/two_groups.log 2>&1
	grep -q "antenna_windows: FAIL, 2 gate groups with metal lie inside the box of wire13836" $(RATIOS_CASES)/two_groups.log
	@echo "antenna-ratios-cases: a gate without its Metal4 ratio"
	! $(STREAM) $(LAYOUT_CHECKS)/antenna_ratios.py --report $(RATIO_CASE)_missing_value.lyrdb \
	  --out $(RATIOS_CASES)/missing_value.tsv > $(RATIOS_CASES)/missing_value.log 2>&1
	grep -q "antenna-ratios: FAIL, .* has no m4_ratio" $(RATIOS_CASES)/missing_value.log
	@echo "antenna-ratios-cases: a kit deck that no longer takes the ratio edit"
	@mkdir -p $(RATIOS_CASES)/kit
	sed 's/)\.merged_props$$/).merged/' $(ANTENNA_DECKS)/antenna.drc > $(RATIOS_CASES)/kit/antenna.drc
	! cmp -s $(ANTENNA_DECKS)/antenna.drc $(RATIOS_CASES)/kit/antenna.drc
	! $(MAKE) --no-print-directory antenna-ratios ANTENNA_DECKS=$(abspath $(RATIOS_CASES))/kit RATIOS_DIR=$(RATIOS_CASES)/deck \
	  > $(RATIOS_CASES)/deck.log 2>&1
	grep -q "antenna-ratios: FAIL, the stricter deck no longer takes the ratio edit" $(RATIOS_CASES)/deck.log
	@echo "antenna-ratios-cases: each bad input fails for its own reason and the good one passes"
