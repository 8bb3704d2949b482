# Testbench runs under poppy, in four states. They share the sources,
# the cell models and the run list of mk/sim.mk.

POPPY ?= poppy
POPPY_DIR := $(SIM_DIR)/poppy
POPPY_FLAGS := --top trc_tb --threads 1 --build-threads $(SIM_JOBS) --cache $(POPPY_DIR)/cache \
               -y $(SIM_CELLS) +libext+.v

.PHONY: poppy-test poppy-test-one

# One run: make poppy-test-one TEST=random SEED=2
poppy-test-one: $(SIM_CELLS)/.done
	@mkdir -p $(POPPY_DIR)/logs
	@log=$(POPPY_DIR)/logs/$(TEST)$(SEED).log; \
	$(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_TB) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) \
	  +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	grep -v ': warning: ' $$log | tail -3; \
	grep -v ': warning: ' $$log | tail -1 | grep -qx 'BENCH PASS'

poppy-test: $(SIM_CELLS)/.done
	@mkdir -p $(POPPY_DIR)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(POPPY_DIR)/logs/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_TB) $$(echo +$$run | sed 's/,/ +/g') \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v ': warning: ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-24s pass %6d ms\n' $$run $$ms; \
	  else \
	    printf '%-24s FAIL %6d ms  %s\n' $$run $$ms "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed = 0
