# Four-state runs by poppy in which no control output may be unknown after reset

KNOWN_DIR := $(BUILD)/dv/known
KNOWN_NETLIST ?= $(BUILD)/synth/trc.v
KNOWN_SEED ?= 1

# poppy_known NAME, extra options: runs the file list in KNOWN_DIR/NAME and
# judges its log and exit status
define poppy_known
	poppy sim -f $(KNOWN_DIR)/$(1)/files.f --top known_outputs_tb --seed $(KNOWN_SEED) $(2) \
	  > $(KNOWN_DIR)/$(1)/sim.log 2>&1; echo $$? > $(KNOWN_DIR)/$(1)/status
	python3 scripts/known_outputs.py judge --name $(1) \
	  --log $(KNOWN_DIR)/$(1)/sim.log --status $(KNOWN_DIR)/$(1)/status
endef

.PHONY: known-outputs known-outputs-rtl known-outputs-netlist known-outputs-case

known-outputs: known-outputs-rtl known-outputs-netlist

known-outputs-rtl:
	python3 scripts/known_outputs.py files --out $(KNOWN_DIR)/rtl
	$(call poppy_known,rtl,)

# The synthesized netlist by default; netlists run from X with the kit's
# models, timing checks off.
known-outputs-netlist:
	python3 scripts/known_outputs.py files --netlist $(KNOWN_NETLIST) --out $(KNOWN_DIR)/netlist
	$(call poppy_known,netlist,-nospecify)

# the bad input: must fail on eng_a_uerr
known-outputs-case:
	python3 scripts/known_outputs.py files --rtl tests/cases/known_outputs/unreset_flop.sv --out $(KNOWN_DIR)/case
	poppy sim -f $(KNOWN_DIR)/case/files.f --top known_outputs_tb --seed $(KNOWN_SEED) \
	  > $(KNOWN_DIR)/case/sim.log 2>&1; echo $$? > $(KNOWN_DIR)/case/status
	python3 scripts/known_outputs.py judge --name case --log $(KNOWN_DIR)/case/sim.log \
	  --status $(KNOWN_DIR)/case/status > $(KNOWN_DIR)/case/verdict.txt; \
	  status=$$?; cat $(KNOWN_DIR)/case/verdict.txt; test $$status -ne 0
	grep -q '^FAIL  known_outputs/case/eng_a_uerr' $(KNOWN_DIR)/case/verdict.txt
