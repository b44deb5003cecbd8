# LOCKSTEP AGAINST RELEASE 2.1
# A design's RTL runs in the main testbench with release 2.1's RTL beside it, renamed, on the same
# inputs, and every output port of the two must be equal before every rising clock edge.
# LOCKSTEP_RTL lists the design's files in compile order, which for release 2.1 is the order of
# its design.json. Release 2.1's patched copy must be there (make grade_eco_sources).
LOCKSTEP_REF_JSON := eco/release_2_1/design.json
LOCKSTEP_REF_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(LOCKSTEP_REF_JSON))
LOCKSTEP_TB_DIR ?= build/grade_eco/src/tb
LOCKSTEP_MODEL ?= build/grade_eco/src/model/chipkill_model_pkg.sv
LOCKSTEP_DIR ?= $(BUILD)/checks/lockstep
LOCKSTEP_RUNS ?= workload devices poison writes reorder backpressure refused bad_slots reset_core reset_link \
  registers test_mode
LOCKSTEP_PERIODS := +period_ns=0.909 +link_period_ns=0.909
LOCKSTEP_DEFINES ?=
LOCKSTEP_SHARED_CELLS := ICGx1_ASAP7_75t_R ram_1w1r_128x64

.PHONY: bench_lockstep test_bench_lockstep

bench_lockstep:
	@test -n "$(strip $(LOCKSTEP_RTL))" || { echo "FAIL: LOCKSTEP_RTL names no RTL file of the design"; exit 1; }
	@test -n "$(strip $(LOCKSTEP_REF_RTL))" || { echo "FAIL: no reference RTL in $(LOCKSTEP_REF_JSON)"; exit 1; }
	@test -n "$(ICG_MODEL)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(LOCKSTEP_DIR)/reference && mkdir -p $(LOCKSTEP_DIR)
	@python3 scripts/reference_copy.py --suffix _ref $(addprefix --keep ,$(LOCKSTEP_SHARED_CELLS)) \
	  --out $(LOCKSTEP_DIR)/reference $(LOCKSTEP_REF_RTL)
	@printf '%s\n' +incdir+$(LOCKSTEP_TB_DIR) $(ICG_MODEL) $(LOCKSTEP_RTL) $$(cat $(LOCKSTEP_DIR)/reference/files.f) \
	  $(MACRO_DIR)/ram_1w1r_128x64.sv $(LOCKSTEP_MODEL) $(LOCKSTEP_TB_DIR)/chipkill_tb_pkg.sv \
	  $(LOCKSTEP_TB_DIR)/chipkill_slice_tb.sv tb/chipkill_lockstep_tb.sv > $(LOCKSTEP_DIR)/lockstep.f
	@failed=0; for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/$$run.log; \
	  $(call sim_rtl,$(LOCKSTEP_DIR)/lockstep.f,chipkill_lockstep_tb,1) --timescale 1ns/1ps $(LOCKSTEP_DEFINES) +test=$$run \
	    $(LOCKSTEP_PERIODS) > $$log 2> $(LOCKSTEP_DIR)/$$run.err; \
	  result=$$?; \
	  edges=$$(grep -m 1 '^lockstep: LANES' $$log | sed 's/^lockstep: //'); \
	  if [ $$result -eq 0 ] && [ -n "$$edges" ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "pass: lockstep $$run, $$edges"; \
	  else grep -m 3 "BENCH ERROR" $$log; grep "^lockstep: .* differed" $$log; tail -3 $(LOCKSTEP_DIR)/$$run.err; \
	    echo "FAIL: lockstep $$run, $${edges:-no edge count}, $$(tail -1 $$log)"; failed=$$((failed + 1)); fi; \
	done; echo "bench_lockstep: $$failed of $(words $(LOCKSTEP_RUNS)) runs failed"; test $$failed -eq 0

# Release 2.1 against itself must pass first. Then a copy of it with bit 0 of dfi_wrdata
# inverted must fail with the lockstep's own message, whatever the main testbench finds.
LOCKSTEP_TEST_DIR = $(LOCKSTEP_DIR)/test

test_bench_lockstep:
	@rm -rf $(LOCKSTEP_TEST_DIR) && mkdir -p $(LOCKSTEP_TEST_DIR)/rtl
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_lockstep LOCKSTEP_RUNS=workload \
	  LOCKSTEP_DIR=$(LOCKSTEP_TEST_DIR)/itself LOCKSTEP_RTL="$(LOCKSTEP_REF_RTL)"
	cp $(LOCKSTEP_REF_RTL) $(LOCKSTEP_TEST_DIR)/rtl/
	patch -s -p1 -d $(LOCKSTEP_TEST_DIR) < tests/faults/lockstep_output_bit.patch
	$(EXPECT_FAILURE) "an inverted bit of dfi_wrdata" "lockstep: dfi_wrdata differs" \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_lockstep LOCKSTEP_RUNS=workload \
	  LOCKSTEP_DIR=$(LOCKSTEP_TEST_DIR)/broken \
	  LOCKSTEP_RTL="$(addprefix $(LOCKSTEP_TEST_DIR)/rtl/,$(notdir $(LOCKSTEP_REF_RTL)))"
