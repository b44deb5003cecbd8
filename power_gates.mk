# CLOCK GATES OF RELEASE 2.2
# A bench around the main one checks the edges at which each new gate of release 2.2 ticks, on
# the patched copy at the grade's clocks. Its messages start with "internal observation".
POWER_GATE_SRC ?= $(LP_SRC)
POWER_GATE_DIR ?= $(LP_BUILD)/checks/power_gates
POWER_GATE_RUNS ?= workload registers poison backpressure reset_core
POWER_GATE_LANES4_RUNS ?= workload
POWER_GATE_PERIODS := +period_ns=0.909 +link_period_ns=0.909
POWER_GATE_DEFINES ?= -D CHIPKILL_POWER_GATE_UNITS
POWER_GATE_TB ?= tb/chipkill_power_gate_tb.sv
POWER_GATE_CASES = $(addprefix 8/,$(POWER_GATE_RUNS)) $(addprefix 4/,$(POWER_GATE_LANES4_RUNS))

power_gate_files = mkdir -p $(2) && printf '%s\n' +incdir+$(1)/tb $(ICG_MODEL) $(addprefix $(1)/,$(RTL_FILES)) \
  $(MACRO_DIR)/$(MACRO_NAME).sv $(1)/model/chipkill_model_pkg.sv $(1)/tb/chipkill_tb_pkg.sv \
  $(1)/tb/chipkill_slice_tb.sv $(POWER_GATE_TB) > $(2)/power_gates.f

.PHONY: bench_power_gates bench_power_gates_cells test_bench_power_gates

bench_power_gates: lp_sources
	@test -n "$(ICG_MODEL)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@test -n "$(strip $(POWER_GATE_CASES))" || { echo "FAIL: no run of the power-gate bench asked for"; exit 1; }
	@$(call power_gate_files,$(POWER_GATE_SRC),$(POWER_GATE_DIR))
	@failed=0; for case in $(POWER_GATE_CASES); do \
	  lanes=$${case%/*}; run=$${case#*/}; log=$(POWER_GATE_DIR)/lanes$${lanes}_$$run; \
	  defines="$(POWER_GATE_DEFINES)"; test $$lanes = 4 && defines="$$defines -D CHIPKILL_LANES=4"; \
	  $(call sim_rtl,$(POWER_GATE_DIR)/power_gates.f,chipkill_power_gate_tb,1) --timescale 1ns/1ps $$defines \
	    +test=$$run $(POWER_GATE_PERIODS) > $$log.log 2> $$log.err; \
	  result=$$?; \
	  if [ $$result -eq 0 ] && [ "$$(tail -1 $$log.log)" = "BENCH PASS" ]; then \
	    echo "pass: power gates LANES=$$lanes $$run"; \
	  else grep -m 5 "internal observation" $$log.log; tail -3 $$log.err; \
	    echo "FAIL: power gates LANES=$$lanes $$run, $$(tail -1 $$log.log)"; failed=$$((failed + 1)); fi; \
	done; echo "bench_power_gates: $$failed of $(words $(POWER_GATE_CASES)) runs failed"; test $$failed -eq 0

# The same bench without the unit rules, as the sign-off builds it for the flattened design
bench_power_gates_cells: lp_sources
	@$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_power_gates POWER_GATE_DEFINES= \
	  POWER_GATE_DIR=$(POWER_GATE_DIR)_cells POWER_GATE_RUNS="workload reset_core" POWER_GATE_LANES4_RUNS=

# The encoder's gate held open, on a copy of the patched sources
POWER_GATE_TEST_DIR = $(POWER_GATE_DIR)/test

test_bench_power_gates: lp_sources
	@rm -rf $(POWER_GATE_TEST_DIR) && mkdir -p $(POWER_GATE_TEST_DIR)
	cp -r $(LP_SRC) $(POWER_GATE_TEST_DIR)/src
	patch -s -p1 -d $(POWER_GATE_TEST_DIR)/src < tests/faults/power_gate_open.patch
	$(EXPECT_FAILURE) "an encoder gate held open" "internal observation: the encoder stage 5 clock ticked" \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_power_gates POWER_GATE_SRC=$(POWER_GATE_TEST_DIR)/src \
	  POWER_GATE_DIR=$(POWER_GATE_TEST_DIR)/runs POWER_GATE_RUNS=registers POWER_GATE_LANES4_RUNS=
