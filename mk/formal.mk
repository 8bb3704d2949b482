# Formal proofs of the slot and flush invariants

FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FORMAL_BUILD := $(FORMAL_ROOT)/build/formal
FORMAL_PROOFS := bypass dirty idle
FORMAL_CASES := $(basename $(notdir $(wildcard $(FORMAL_ROOT)/tests/cases/formal/*.sby)))

# The proofs close by k-induction. FORMAL_ENGINE=pdr runs the same
# properties with PDR instead.
FORMAL_ENGINE ?= induction

.PHONY: formal formal-cases $(FORMAL_PROOFS:%=formal-%) $(FORMAL_CASES:%=formal-case-%)

formal: $(FORMAL_PROOFS:%=formal-%)

formal-cases: $(FORMAL_CASES:%=formal-case-%)

# A proof passes only on sby's PASS, so a time-out, an undecided induction
# or a tool error fails as well as a counterexample.
$(FORMAL_PROOFS:%=formal-%): formal-%:
	mkdir -p $(FORMAL_BUILD)
	cd $(FORMAL_ROOT)/formal && sby -f -d $(FORMAL_BUILD)/$*_$(FORMAL_ENGINE) $*.sby $(FORMAL_ENGINE) > $(FORMAL_BUILD)/$*_$(FORMAL_ENGINE).log 2>&1 \
	  || { grep -E 'summary|DONE|ERROR' $(FORMAL_BUILD)/$*_$(FORMAL_ENGINE).log | tail -n 6; exit 1; }
	grep -q 'DONE (PASS' $(FORMAL_BUILD)/$*_$(FORMAL_ENGINE).log
	grep -E 'summary: (Elapsed clock|successful)' $(FORMAL_BUILD)/$*_$(FORMAL_ENGINE).log | sed 's/.*summary: /$*: /'

# Each bad input must end in FAIL with a counterexample (sby exit code 2).
$(FORMAL_CASES:%=formal-case-%): formal-case-%:
	mkdir -p $(FORMAL_BUILD)/cases
	cd $(FORMAL_ROOT)/tests/cases/formal && sby -f -d $(FORMAL_BUILD)/cases/$* $*.sby > $(FORMAL_BUILD)/cases/$*.log 2>&1; \
	  status=$$?; test $$status -eq 2 || { tail -n 6 $(FORMAL_BUILD)/cases/$*.log; echo "$*: expected FAIL, sby exit code $$status"; exit 1; }
	grep -q 'DONE (FAIL' $(FORMAL_BUILD)/cases/$*.log
	grep -E 'failed assertion' $(FORMAL_BUILD)/cases/$*.log | sed 's/.*summary: */$*: /'
	echo "$*: fails as expected"
