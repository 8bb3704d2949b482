# Murphi models of the cache protocol, run outside CI

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_NAMES := trc_protocol trc_dispatch
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-faults $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_BUILD)/%.c: $(MODEL_ROOT)/model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on exit 0 with the verifier's own pass line, so a
# time-out or a crash fails as well as a property.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -A 3 -E 'error trace for|violated|not hit' $(MODEL_BUILD)/$*.log | head -n 4; tail -n 4 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states,' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

# Each patch breaks one rule and names the error the model must report.
MODEL_FAULTS := $(basename $(notdir $(wildcard $(MODEL_ROOT)/tests/cases/model/*.patch)))

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.checked)

$(MODEL_BUILD)/faults/%.checked: $(MODEL_ROOT)/tests/cases/model/%.patch $(MODEL_ROOT)/model/trc_protocol.m $(MODEL_ROOT)/model/trc_dispatch.m
	mkdir -p $(MODEL_BUILD)/faults
	rm -f $@
	patch -s -p1 -d $(MODEL_ROOT) -o $(MODEL_BUILD)/faults/$*.m < $<
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	! timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1
	grep -qF "$$(sed -n 's/^Expected: //p' $<)" $(MODEL_BUILD)/faults/$*.log
	echo "$*: fails as expected"
	touch $@
