# Release 2.0: equivalence of the grade's RTL with release 1.4's

GRADE_EQUIV := $(BUILD_ROOT)/grade_equiv
GRADE_EQUIV_RULES := flow/grade_equiv/copies.tsv
GRADE_EQUIV_SCRIPTS := flow/grade_equiv/run.sh flow/grade_equiv/configure.py flow/grade_equiv/registers.py \
  flow/grade_equiv/sg13g2_slgcp_1.v

# Top sources outside the lane's own files, which the lane proof covers
GRADE_EQUIV_TOP_RTL ?= $(GRADE_SRC)/rtl
GRADE_TOP_FILES := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"] if not os.path.basename(f).startswith("pds_lane")))' designs/pds_top_125.json)

.PHONY: grade-equiv grade-equiv-top grade-equiv-cases

grade-equiv: grade-equiv-top $(GRADE_SRC)/applied $(ECO4_SRC)/applied $(GRADE_EQUIV_SCRIPTS) $(GRADE_EQUIV_RULES)
	THREADS=$(THREADS) flow/grade_equiv/run.sh $(ECO4_SRC)/rtl $(GRADE_SRC)/rtl $(GRADE_EQUIV_RULES) $(GRADE_EQUIV)/lane

# The top has no proof of its own while its sources are release 1.4's
grade-equiv-top: $(GRADE_SRC)/applied $(ECO4_SRC)/applied
	@test -n "$(GRADE_TOP_FILES)" || { echo "grade-equiv: FAIL, no top files in designs/pds_top_125.json"; exit 1; }
	@for file in $(GRADE_TOP_FILES); do \
	  cmp -s $(ECO4_SRC)/rtl/$$file $(GRADE_EQUIV_TOP_RTL)/$$file || { echo "grade-equiv: FAIL, $$file of the grade differs from release 1.4's and the top has no proof"; exit 1; }; \
	done
	@echo "grade-equiv: top sources identical to release 1.4's ($(words $(GRADE_TOP_FILES)) files)"

# Bad copies, a changed start step outside the copies, a copy the rules
# leave out and a changed top source, each of which must fail for its own
# reason
GRADE_EQUIV_CASES := $(BUILD_ROOT)/grade_equiv_cases

define grade_equiv_case
	@rm -rf $(GRADE_EQUIV_CASES)/$(1)
	@mkdir -p $(GRADE_EQUIV_CASES)/$(1)
	@cp -r $(GRADE_SRC)/rtl $(GRADE_EQUIV_CASES)/$(1)/
	$(if $(2),@patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_EQUIV_CASES)/$(1) < $(2) > /dev/null)
	@echo "grade-equiv-cases: $(1)"
	@! THREADS=$(THREADS) flow/grade_equiv/run.sh $(ECO4_SRC)/rtl $(GRADE_EQUIV_CASES)/$(1)/rtl $(3) \
	  $(GRADE_EQUIV_CASES)/$(1)/proof > $(GRADE_EQUIV_CASES)/$(1).log 2>&1
	@grep -q "$(4)" $(GRADE_EQUIV_CASES)/$(1).log || { cat $(GRADE_EQUIV_CASES)/$(1).log; exit 1; }
	@grep "grade-equiv: FAIL" $(GRADE_EQUIV_CASES)/$(1).log
endef

grade-equiv-cases: $(GRADE_SRC)/applied $(ECO4_SRC)/applied $(GRADE_EQUIV_SCRIPTS) $(GRADE_EQUIV_RULES)
	$(call grade_equiv_case,copy_line2,tests/cases/grade_equiv_copy_line2.patch,$(GRADE_EQUIV_RULES),g_copy_half\[1\].g_copy_bit\[2\].line_bit3_q == u_lane.u_reader.line_q\[3\])
	$(call grade_equiv_case,copy_reset1,tests/cases/grade_equiv_copy_reset1.patch,$(GRADE_EQUIV_RULES),g_copy_half\[0\].g_copy_bit\[1\].line_bit3_q == u_lane.u_reader.line_q\[3\])
	$(call grade_equiv_case,stage_step,tests/cases/grade_equiv_stage_step.patch,$(GRADE_EQUIV_RULES),Failed to prove equivalence of partition pds_lane.u_stage.step_q)
	$(call grade_equiv_case,copy_unnamed,,tests/cases/grade_equiv_copies_unnamed.tsv,^  u_reader.g_copy_half\[1\].g_copy_bit\[3\].line_bit3_q$$)
	@echo "grade-equiv-cases: top_changed"
	@rm -rf $(GRADE_EQUIV_CASES)/top_changed
	@mkdir -p $(GRADE_EQUIV_CASES)/top_changed
	@cp -r $(GRADE_SRC)/rtl $(GRADE_EQUIV_CASES)/top_changed/
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_EQUIV_CASES)/top_changed < tests/cases/grade_equiv_top_changed.patch > /dev/null
	@! $(MAKE) --no-print-directory grade-equiv-top GRADE_EQUIV_TOP_RTL=$(GRADE_EQUIV_CASES)/top_changed/rtl > $(GRADE_EQUIV_CASES)/top_changed.log 2>&1
	@grep "grade-equiv: FAIL, pds_blk_port.sv of the grade differs" $(GRADE_EQUIV_CASES)/top_changed.log
	@echo "grade-equiv-cases: the proof fails both bad copies, the changed start step and the copy that no rule names, and the top check fails a changed top source"
