# Release 2.0: equivalence of the grade's RTL with release 1.4's

GRADE_EQUIV := $(BUILD_ROOT)/grade_equiv
GRADE_EQUIV_RULES := flow/grade_equiv/copies.tsv
GRADE_EQUIV_SCRIPTS := flow/grade_equiv/run.sh flow/grade_equiv/configure.py flow/grade_equiv/registers.py \
  flow/grade_equiv/sg13g2_slgcp_1.v

# Top sources outside the lane's own files, which the lane proof covers
GRADE_EQUIV_TOP_RTL ?= $(GRADE_SRC)/rtl
GRADE_TOP_FILES := $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"] if not os.path.basename(f).startswith("pds_lane")))' designs/pds_top_125.json)

.PHONY: grade-equiv grade-equiv-top

grade-equiv: grade-equiv-top $(GRADE_SRC)/applied $(ECO4_SRC)/applied $(GRADE_EQUIV_SCRIPTS) $(GRADE_EQUIV_RULES)
	THREADS=$(THREADS) flow/grade_equiv/run.sh $(ECO4_SRC)/rtl $(GRADE_SRC)/rtl $(GRADE_EQUIV_RULES) $(GRADE_EQUIV)/lane

# The top has no proof of its own while its sources are release 1.4's
grade-equiv-top: $(GRADE_SRC)/applied $(ECO4_SRC)/applied
	@test -n "$(GRADE_TOP_FILES)" || { echo "grade-equiv: FAIL, no top files in designs/pds_top_125.json"; exit 1; }
	@for file in $(GRADE_TOP_FILES); do \
	  cmp -s $(ECO4_SRC)/rtl/$$file $(GRADE_EQUIV_TOP_RTL)/$$file || { echo "grade-equiv: FAIL, $$file of the grade differs from release 1.4's and the top has no proof"; exit 1; }; \
	done
	@echo "grade-equiv: top sources identical to release 1.4's ($(words $(GRADE_TOP_FILES)) files)"
