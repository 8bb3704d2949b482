# Testbench runs with Verilator, built under build/sim

SIM_DIR := build/sim
SIM_JOBS := 4
SIM_PERIOD_NS := 0.9

SIM_RTL := rtl/trc_pkg.sv $(filter-out rtl/trc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_TB := $(sort $(wildcard tb/models/*.sv)) tb/trc_ref_pkg.sv tb/trc_tb.sv

# The kit ships clock gate models for its R cells only. We derive the other
# threshold flavours at run time, renaming each ICG module, one file a cell,
# so that Verilator's library search picks up only the cells in use.
SIM_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELLS := $(SIM_DIR)/cells

SIM_RUNS := test=smoke test=workload test=victim test=evict test=random,seed=1 \
            test=random,seed=2 test=ecc test=squash test=flush test=bypass test=resets \
            test=conflict

SIM_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                       --top-module trc_tb -j $(SIM_JOBS) -y $(SIM_CELLS) +libext+.v \
                       --Mdir $(SIM_DIR)/obj -o trc_tb

$(SIM_CELLS)/.done: $(SIM_KIT_SEQ)
	mkdir -p $(SIM_CELLS)
	for vt in R L SL; do \
	  awk -v dir=$(SIM_CELLS) -v vt=$$vt ' \
	    /^`ifdef _udp_def_altos_latch_/ { keep = 1 } \
	    keep { udp = udp $$0 "\n" } \
	    keep && /^`endif/ { keep = 0 } \
	    /^module ICG/ { \
	      name = $$2; sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt, name); \
	      file = dir "/" name ".v"; printf "%s", udp > file; cell = 1 } \
	    cell { line = $$0; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt, line); print line >> file } \
	    cell && /^endmodule/ { cell = 0; close(file) }' $(SIM_KIT_SEQ); \
	done
	touch $@

$(SIM_DIR)/obj/trc_tb: $(SIM_RTL) $(SIM_TB) $(SIM_CELLS)/.done
	mkdir -p $(SIM_DIR)
	verilator $(SIM_VERILATOR_FLAGS) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/build.log; false)

.PHONY: sim-build test test-one

sim-build: $(SIM_DIR)/obj/trc_tb

# One run: make test-one TEST=random SEED=2
TEST ?= smoke
SEED ?=
test-one: $(SIM_DIR)/obj/trc_tb
	@mkdir -p $(SIM_DIR)/logs
	@$(SIM_DIR)/obj/trc_tb +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/logs/$(TEST)$(SEED).log 2>&1; \
	grep -v '^- ' $(SIM_DIR)/logs/$(TEST)$(SEED).log | tail -3; \
	grep -v '^- ' $(SIM_DIR)/logs/$(TEST)$(SEED).log | tail -1 | grep -qx 'BENCH PASS'

# Every run; a run passes when its last line of its own is BENCH PASS
test: $(SIM_DIR)/obj/trc_tb
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/logs/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/obj/trc_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-24s pass %6d ms\n' $$run $$ms; \
	  else \
	    printf '%-24s FAIL %6d ms  %s\n' $$run $$ms "$$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	test $$failed = 0
