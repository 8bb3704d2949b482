# The project's own checks, and their bad inputs in tests/cases

export PYTHONDONTWRITEBYTECODE := 1
PYTHON_EXE ?= $(shell command -v python3)
CHECK_OUT := $(BUILD)/dv

# flow outputs, where the place and route recipes leave them
CHECK_PLATFORM = $(BUILD)/platform/asap7
CHECK_NETLIST_SYNTH = $(PNR_RESULTS)/1_2_yosys.v
CHECK_PLACED_DEF = $(PNR_DIR)/placed.def
CHECK_FINAL_DEF = $(PNR_DIR)/trc.def
CHECK_GDS = $(PNR_DIR)/trc.gds
CHECK_NETLIST = $(PNR_DIR)/trc.v
CHECK_CHAINS = $(PNR_REPORTS)/scan_chains.txt
CHECK_DRC = $(PNR_REPORTS)/$(patsubst 7_vt,7_eco,$(GATE_STAGE))_drc.rpt

.PHONY: checks check-floorplan check-stack check-targets check-clock scan-shift feed-points flow-gate \
  check-cases check-cases-floorplan check-cases-stack check-cases-targets check-cases-scan \
  check-cases-gate check-cases-feeds check-cases-clock check-cases-derive

checks: check-floorplan check-stack check-targets check-clock scan-shift known-outputs

check-floorplan:
	python3 scripts/check_floorplan.py --def $(CHECK_PLACED_DEF) --config flow/config.mk \
	  --platform $(CHECK_PLATFORM) --netlist $(CHECK_NETLIST_SYNTH) --chains $(CHECK_CHAINS)

check-stack:
	$(PYTHON_EXE) scripts/check_stack.py --gds $(CHECK_GDS) --def $(CHECK_FINAL_DEF) --platform $(CHECK_PLATFORM)

check-targets:
	python3 scripts/check_targets.py --def $(CHECK_FINAL_DEF) --platform $(CHECK_PLATFORM)

# Census of the hand-off database: cells and area by role, the hold repair by
# the endpoints it serves and the corner that binds them, the SLVT share, and
# with CENSUS_POWER (sign-off's power/instances.tsv) power by role.
CENSUS_OUT = $(CHECK_OUT)/census
CENSUS_POWER ?=
.PHONY: layout-census
layout-census:
	rm -rf $(CENSUS_OUT)
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath scripts/layout_census.tcl) RUN_LOG_NAME_STEM=$(GATE_STAGE)_census \
	  TRC_CENSUS_STAGE=$(GATE_STAGE) TRC_CENSUS_DIR=$(abspath $(CENSUS_OUT)) > /dev/null
	python3 scripts/layout_census.py --census $(CENSUS_OUT)/instances.tsv --hold $(CENSUS_OUT)/hold_endpoints.tsv \
	  $(if $(CENSUS_POWER),--power $(CENSUS_POWER)) | tee $(CENSUS_OUT)/summary.txt

# Clock arrival at every register, SRAM clock pin and clock gate of the
# hand-off database, read in a session of the flow, then the check on it.
check-clock:
	rm -rf $(CHECK_OUT)/clock
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=$(GATE_STAGE)_clock \
	  TRC_CLOCK_STAGE=$(GATE_STAGE) TRC_CLOCK_FILE=$(abspath $(CHECK_OUT)/clock/sinks.tsv)
	python3 scripts/check_clock.py --sinks $(CHECK_OUT)/clock/sinks.tsv

scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --platform $(CHECK_PLATFORM) --out $(CHECK_OUT)/scan

# signoff/trc.feeds.toml is committed with this generator
feed-points:
	python3 scripts/feed_points.py --def $(CHECK_FINAL_DEF) --platform $(CHECK_PLATFORM) --out signoff/trc.feeds.toml

# Reports of the routed database in a session of the flow, then the gate on
# them. The gate judges the ECO's database, which mends the last hold misses
# of routing; while routing fails, GATE_STAGE names the last stage reached.
GATE_STAGE ?= 7_vt
flow-gate:
	rm -rf $(CHECK_OUT)/gate
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath scripts/flow_reports.tcl) RUN_LOG_NAME_STEM=$(GATE_STAGE)_gate \
	  TRC_GATE_DIR=$(abspath $(CHECK_OUT)/gate) TRC_GATE_STAGE=$(GATE_STAGE)
	python3 scripts/ci_gate.py --reports $(CHECK_OUT)/gate $(if $(filter 5_route 7_eco 7_vt,$(GATE_STAGE)),--drc $(CHECK_DRC))

# Each bad input must fail, and name the fault it holds.
# expect_failure CASE, COMMAND, KEYS
define expect_failure
	@mkdir -p $(CHECK_OUT)/cases
	@echo "case $(1): expecting $(strip $(3))"
	@$(2) > $(CHECK_OUT)/cases/$(1).txt 2>&1; status=$$?; \
	  sed 's/^/  /' $(CHECK_OUT)/cases/$(1).txt | grep -v '^  pass' ; \
	  test $$status -ne 0 || { echo "case $(1): the check passed a bad input"; exit 1; }; \
	  for key in $(3); do \
	    grep -q "^FAIL  $$key" $(CHECK_OUT)/cases/$(1).txt \
	      || { echo "case $(1): no failure of $$key"; exit 1; }; \
	  done
	@echo "case $(1): failed as expected"
endef

# The bad inputs are judged without the project's pending list, whose rows
# describe the real layout.
check-cases: check-cases-floorplan check-cases-stack check-cases-targets check-cases-scan \
  check-cases-gate check-cases-feeds check-cases-clock check-cases-derive known-outputs-case

check-cases-floorplan:
	$(call expect_failure,floorplan,python3 scripts/check_floorplan.py \
	  --def tests/cases/floorplan/placed.def --config tests/cases/floorplan/config.mk \
	  --platform $(CHECK_PLATFORM) --netlist tests/cases/floorplan/netlist.v --pending /dev/null, \
	  floorplan/settings/utilization floorplan/outline/aspect floorplan/macros/orientation/ \
	  floorplan/pins/sides_and_layers floorplan/pins/supply floorplan/chains/0)

check-cases-stack:
	@mkdir -p $(CHECK_OUT)/cases
	$(PYTHON_EXE) tests/cases/stack/above_m7.py $(CHECK_OUT)/cases/above_m7.gds
	$(call expect_failure,stack,$(PYTHON_EXE) scripts/check_stack.py --gds $(CHECK_OUT)/cases/above_m7.gds \
	  --def tests/cases/stack/dense_m7.def --platform $(CHECK_PLATFORM) --pending /dev/null, \
	  stack/gds/above_m7 stack/straps/m7)

check-cases-targets:
	$(call expect_failure,targets,python3 scripts/check_targets.py \
	  --def tests/cases/targets/slvt_heavy.def --platform $(CHECK_PLATFORM) --pending /dev/null, \
	  targets/slvt_share targets/outline_aspect)

check-cases-scan:
	$(call expect_failure,scan,python3 scripts/scan_shift.py --netlist tests/cases/scan/held_chain.v \
	  --chains tests/cases/scan/held_chain.chains.txt --platform $(CHECK_PLATFORM) \
	  --out $(CHECK_OUT)/cases/scan, \
	  scan/shift/5)

check-cases-gate:
	$(call expect_failure,gate,python3 scripts/ci_gate.py --reports tests/cases/ci_gate/reports \
	  --drc tests/cases/ci_gate/drc.rpt --pending tests/cases/ci_gate/pending, \
	  flow/router_drc flow/setup flow/pending/hold)

check-cases-clock:
	$(call expect_failure,clock,python3 scripts/check_clock.py --sinks tests/cases/clock/sinks.tsv --pending /dev/null, \
	  clock/registers/clocked clock/clk/port_registers clock/macros/count clock/macros/register_tree \
	  clock/macros/lead_slow clock/macros/lead_fast)

# The generator has no report: it must stop on a block without M7 straps.
check-cases-feeds:
	@mkdir -p $(CHECK_OUT)/cases
	! python3 scripts/feed_points.py --def tests/cases/floorplan/placed.def --platform $(CHECK_PLATFORM) \
	  --out $(CHECK_OUT)/cases/feeds.toml

# The derivation writes no report: it must stop on a kit whose extraction
# rules lack one table of the trimmed stack, and name that table.
check-cases-derive:
	@mkdir -p $(CHECK_OUT)/cases
	$(PYTHON_EXE) tests/cases/derive/missing_table.py $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(CHECK_OUT)/cases/missing_table.rules
	! python3 flow/tech/derive_platform.py --rcx-rules $(CHECK_OUT)/cases/missing_table.rules \
	  --out $(CHECK_OUT)/cases/derive_platform > $(CHECK_OUT)/cases/derive.txt 2>&1
	sed 's/^/  /' $(CHECK_OUT)/cases/derive.txt
	grep -q "lacks the table Metal 4 OVER 3 UNDER 5$$" $(CHECK_OUT)/cases/derive.txt \
	  || { echo "case derive: the missing table is not named"; exit 1; }
