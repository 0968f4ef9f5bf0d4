# Release 1.7: the core reset taken at core edges, its assertion as well as
# its release, in metal on release 1.6's routed top

R17 := $(BUILD_ROOT)/pds_top_r17
R17_SRC := $(R17)/src
R17_PATCHES := $(R16_PATCHES) $(sort $(wildcard eco/taken/*.patch))

.PHONY: r17-src

# The release's RTL, bench, model and cases, with the patches of releases
# 1.1, 1.4, 1.5, 1.6 and its own
r17-src: $(R17_SRC)/cases.log

$(R17_SRC)/applied.sha: $(ECO1_ORIGINALS) $(R17_PATCHES) FORCE
	$(hash_inputs)

$(R17_SRC)/applied: $(R17_SRC)/applied.sha
	$(call grade_copy,$(R17_SRC),$(R17_PATCHES))

$(R17_SRC)/cases.log: $(R17_SRC)/applied
	$(call grade_cases,$(R17_SRC),)

$(R17_SRC)/rtl/%.sv: $(R17_SRC)/applied ;
$(R17_SRC)/tb/%.sv: $(R17_SRC)/applied ;
