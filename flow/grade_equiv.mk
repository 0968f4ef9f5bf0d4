# Release 2.0: equivalence of the grade's RTL with release 1.4's

GRADE_EQUIV := $(BUILD_ROOT)/grade_equiv
GRADE_EQUIV_RULES := flow/grade_equiv/copies.tsv
GRADE_EQUIV_POINTS := flow/grade_equiv/points.txt
GRADE_EQUIV_SCRIPTS := flow/grade_equiv/run.sh flow/grade_equiv/configure.py flow/grade_equiv/registers.py \
  flow/grade_equiv/boxes.py flow/grade_equiv/sg13g2_slgcp_1.v flow/grade_equiv/sg13g2_mux2_2.v

.PHONY: grade-equiv grade-equiv-cases

# The top with its lanes as black boxes, then the lane
grade-equiv: $(GRADE_SRC)/cases.log $(ECO4_SRC)/applied $(GRADE_EQUIV_SCRIPTS) $(GRADE_EQUIV_RULES) $(GRADE_EQUIV_POINTS)
	THREADS=$(THREADS) flow/grade_equiv/run.sh top $(ECO4_SRC)/rtl $(GRADE_SRC)/rtl $(GRADE_EQUIV)/top $(GRADE_EQUIV_POINTS)
	THREADS=$(THREADS) flow/grade_equiv/run.sh lane $(ECO4_SRC)/rtl $(GRADE_SRC)/rtl $(GRADE_EQUIV)/lane $(GRADE_EQUIV_RULES)

# Bad copies, a changed start step outside the copies, a copy the rules
# leave out, a changed top source, a lane given another number and a changed
# bit of a tracker adder, each of which must fail for its own reason
GRADE_EQUIV_CASES := $(BUILD_ROOT)/grade_equiv_cases

define grade_equiv_case
	@rm -rf $(GRADE_EQUIV_CASES)/$(1)
	@mkdir -p $(GRADE_EQUIV_CASES)/$(1)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_EQUIV_CASES)/$(1)/
	$(if $(3),@patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_EQUIV_CASES)/$(1) < $(3) > /dev/null)
	@echo "grade-equiv-cases: $(1)"
	@! THREADS=$(THREADS) flow/grade_equiv/run.sh $(2) $(ECO4_SRC)/rtl $(GRADE_EQUIV_CASES)/$(1)/rtl \
	  $(GRADE_EQUIV_CASES)/$(1)/proof $(4) > $(GRADE_EQUIV_CASES)/$(1).log 2>&1
	@grep -q "$(5)" $(GRADE_EQUIV_CASES)/$(1).log || { cat $(GRADE_EQUIV_CASES)/$(1).log; exit 1; }
	@grep "grade-equiv: FAIL" $(GRADE_EQUIV_CASES)/$(1).log
endef

grade-equiv-cases: $(GRADE_SRC)/cases.log $(ECO4_SRC)/applied $(GRADE_EQUIV_SCRIPTS) $(GRADE_EQUIV_RULES) $(GRADE_EQUIV_POINTS)
	$(call grade_equiv_case,copy_line2,lane,tests/cases/grade_equiv_copy_line2.patch,$(GRADE_EQUIV_RULES),g_copy_half\[1\].g_copy_bit\[2\].line_bit3_q == u_lane.u_reader.line_q\[3\])
	$(call grade_equiv_case,copy_reset1,lane,tests/cases/grade_equiv_copy_reset1.patch,$(GRADE_EQUIV_RULES),g_copy_half\[0\].g_copy_bit\[1\].line_bit3_q == u_lane.u_reader.line_q\[3\])
	$(call grade_equiv_case,stage_step,lane,tests/cases/grade_equiv_stage_step.patch,$(GRADE_EQUIV_RULES),Failed to prove equivalence of partition pds_lane.u_stage.step_q)
	$(call grade_equiv_case,copy_unnamed,lane,,tests/cases/grade_equiv_copies_unnamed.tsv,^  u_reader.g_copy_half\[1\].g_copy_bit\[3\].line_bit3_q$$)
	$(call grade_equiv_case,top_changed,top,tests/cases/grade_equiv_top_changed.patch,$(GRADE_EQUIV_POINTS),Failed to prove equivalence of partition pds_top.u_blk_port.blk_valid)
	$(call grade_equiv_case,lane_id,top,tests/cases/grade_equiv_lane_id.patch,$(GRADE_EQUIV_POINTS),u_lane1.lane_id\[1\]: 0 in release 1.4)
	$(call grade_equiv_case,tracker_adder,top,tests/cases/grade_equiv_tracker_adder.patch,$(GRADE_EQUIV_POINTS),Failed to prove equivalence of partition pds_top.u_tracker.threshold.32)
	@echo "grade-equiv-cases: the proofs fail both bad copies, the changed start step, the copy that no rule names, the changed top source, the lane's number and the changed tracker adder bit"
