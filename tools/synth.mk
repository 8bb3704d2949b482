# Synthesis by gatesyn

BUILD ?= build
NUM_BANKS ?= 4

SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS := 8
SYNTH_SDC := flow/constraints/trc_func.sdc
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/trc.v

.PHONY: synth synth-inputs

synth: $(SYNTH_NETLIST)

# The stamp changes only when a source, the script, the constraints, the
# settings or the program change, so a file that is only touched, or checked
# out again, does not start a new run.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ gatesyn --version; \
	   echo "NUM_BANKS=$(NUM_BANKS) threads=$(SYNTH_THREADS)"; \
	   printf '%s\n' $(SYNTH_RTL); \
	   sha256sum $(SYNTH_RTL) tools/synth.tcl $(SYNTH_SDC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	printf '%s\n' $(SYNTH_RTL) > $(SYNTH_DIR)/files.f
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) $(SYNTH_DIR)/files.f $(SYNTH_SDC) $(NUM_BANKS) $(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "cells|area|slack" $(SYNTH_DIR)/results.txt || true
