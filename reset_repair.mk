# RESET REPAIR OF RELEASE 3.1
# The patches in eco/reset_repair mend the reset faults of release 2.2's RTL, which releases
# 3.0 and 3.1 carry, and add their tests to the testbench. They are applied to a copy of
# release 2.2's patched sources in build/mended/src, which release 3.1's flow, outline and
# settings lay out afresh in build/mended. Release 4.0's copy is made from this one.
RR := eco/reset_repair
MENDED_BUILD := $(BUILD)/mended
MENDED_SRC := $(MENDED_BUILD)/src
MENDED_PNR := $(MENDED_BUILD)/pnr
MENDED_STAMPS := $(MENDED_BUILD)/stamps
MENDED_PATCHES := $(sort $(wildcard $(RR)/*.patch))
MENDED_RTL_FILES = $(addprefix $(MENDED_SRC)/,$(RTL_FILES))
MENDED_CONFIG := signoff/chipkill_slice_8800_compact_area_mended.toml
MENDED_LAYOUT := $(MENDED_PNR)/7_recover
MENDED_VARS = BUILD=$(MENDED_BUILD) RTL_FILES="$(MENDED_RTL_FILES)" SPEED_GRADE=$(GRADE) LOW_POWER=1 \
  OUTLINE=compact LEVEL=area

.PHONY: mended_sources mended_synth mended_place mended_grt mended mended_checks mended_signoff_run \
  mended_signoff_function mended_signoff_early mended_equiv_placed mended_picture mended_handoff \
  mended_bench_power_gates test_reset_repair_bench test_snapshot_reset_bench

# PATCHED COPY
mended_sources: $(MENDED_SRC)/applied

$(MENDED_STAMPS)/sources.sha: $(LP_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(LP_SRC)/applied $(addprefix $(LP_SRC)/,$(RTL_FILES)) \
	  $(sort $(wildcard $(LP_SRC)/tb/* $(LP_SRC)/model/*)) $(MENDED_PATCHES)

$(MENDED_SRC)/applied: $(MENDED_STAMPS)/sources.sha
	rm -rf $(MENDED_SRC)
	mkdir -p $(MENDED_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(MENDED_SRC)/
	for patch in $(MENDED_PATCHES); do patch -s -d $(MENDED_SRC) -p1 < $$patch || exit 1; done
	@{ cat $(LP_SRC)/applied; printf '%s\n' $(MENDED_PATCHES); } > $@

# LAYOUT
mended_synth: $(MENDED_SRC)/applied
	@$(MAKE) --no-print-directory synth $(MENDED_VARS)

mended_place: $(MENDED_SRC)/applied
	@$(MAKE) --no-print-directory place check_floorplan $(MENDED_VARS)

mended_grt: $(MENDED_SRC)/applied
	@$(MAKE) --no-print-directory grt $(MENDED_VARS)

mended: $(MENDED_SRC)/applied
	@$(MAKE) --no-print-directory route gds recover $(MENDED_VARS)

# CHECKS AND SIGN-OFF
mended_checks: mended
	$(MAKE) checks $(MENDED_VARS) DB=$(MENDED_LAYOUT).odb TB_DIR=$(MENDED_SRC)/tb

mended_signoff_run: mended area views_rebuilt mended_picture
	$(SIGNOFF) run $(MENDED_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800_compact_area-mended

# The lock, design, bench and mutant checks, for CI
mended_signoff_function: mended_sources
	$(SIGNOFF) run $(MENDED_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mended_function

mended_signoff_early: mended_place
	$(SIGNOFF) run $(MENDED_CONFIG) --early $(MENDED_PNR)/3_place.def --out $(SIGNOFF_OUT)/mended_early

mended_equiv_placed: mended_place
	$(MAKE) equiv $(MENDED_VARS) DB=$(MENDED_PNR)/3_place.odb

# PICTURE
mended_picture: mended
	QT_QPA_PLATFORM=offscreen DEF=$(MENDED_LAYOUT).def IMAGE=doc/layout_8800_mended.png \
	  DENSITY_IMAGE=$(MENDED_PNR)/7_recover_density.png RESOLUTION=0.3 \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(MENDED_PNR)/doc_picture.log 2>&1

# HAND-OFF
mended_handoff:
	$(MAKE) handoff SPEED_GRADE=$(GRADE) OUTLINE=compact LEVEL=area LAYOUT=$(MENDED_LAYOUT) \
	  HANDOFF_DIR=$(BUILD)/handoff_8800_mended HANDOFF_WORK=$(BUILD)/handoff_8800_mended_work \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/chipkill_slice_8800_compact_area-mended/report.json

# CLOCK GATES
# Release 2.2's gate bench with its unit rules, on the mended copy
mended_bench_power_gates: mended_sources
	@$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_power_gates POWER_GATE_SRC=$(MENDED_SRC) \
	  POWER_GATE_TB=$(MENDED_SRC)/tb/chipkill_power_gate_tb.sv POWER_GATE_DIR=$(MENDED_BUILD)/checks/power_gates

# THE NEW RUNS ON THE FAULTY RTL
# Each run that the mended testbench adds must fail on release 2.2's RTL with its own message,
# in the simulator.
FAULTY_DIR = $(MENDED_BUILD)/checks/faulty
faulty_run = $(call sim_rtl,$(FAULTY_DIR)/bench.f,chipkill_slice_tb,1) --timescale 1ns/1ps +test=$(1) \
  +period_ns=0.909 +link_period_ns=$(2) > $(FAULTY_DIR)/$(1).log 2>&1; \
  cat $(FAULTY_DIR)/$(1).log; test "$$(tail -1 $(FAULTY_DIR)/$(1).log)" = "BENCH PASS"

test_reset_repair_bench: mended_sources
	@test -n "$(ICG_MODEL)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(FAULTY_DIR) && mkdir -p $(FAULTY_DIR)
	@$(call period_files,$(LP_SRC),$(MENDED_SRC)/tb,,$(FAULTY_DIR)/bench.f)
	@$(EXPECT_FAILURE) "a write slot at the core reset edge" "got no poisoned write cycle" \
	  sh -c '$(call faulty_run,reset_slot_edge,0.909)'
	@$(EXPECT_FAILURE) "the egress closing mid-line" "once closed, the egress may only complete" \
	  sh -c '$(call faulty_run,close_mid_line,0.909)'
	@$(EXPECT_FAILURE) "a poisoned row at a core reset, clk_lnk slower" "with lnk_out_poison low, though every read-queue row is poisoned" \
	  sh -c '$(call faulty_run,close_poisoned,0.915)'
	@$(EXPECT_FAILURE) "overlapping core and link resets" "lnk_out_flush rose at link edge [0-9]+ with no reset" \
	  sh -c '$(call faulty_run,flush_sweep,0.909)'

# The snapshot test on a copy whose handshake registers the core reset clears, as in run r37
SNAPSHOT_FAULT_DIR = $(MENDED_BUILD)/checks/snapshot_fault
snapshot_fault_run = $(call sim_rtl,$(SNAPSHOT_FAULT_DIR)/bench.f,chipkill_slice_tb,1) --timescale 1ns/1ps \
  $(or $(2),+test=snapshot_core_reset) $(if $(2),+then=snapshot_core_reset) +period_ns=0.909 +link_period_ns=0.909 \
  > $(SNAPSHOT_FAULT_DIR)/$(1).log 2>&1; cat $(SNAPSHOT_FAULT_DIR)/$(1).log; \
  test "$$(tail -1 $(SNAPSHOT_FAULT_DIR)/$(1).log)" = "BENCH PASS"

test_snapshot_reset_bench: mended_sources
	@test -n "$(ICG_MODEL)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(SNAPSHOT_FAULT_DIR) && mkdir -p $(SNAPSHOT_FAULT_DIR)
	@cp -r $(MENDED_SRC)/rtl $(MENDED_SRC)/model $(SNAPSHOT_FAULT_DIR)/
	@patch -s -d $(SNAPSHOT_FAULT_DIR) -p1 < tests/faults/snapshot_copy_cancelled.patch
	@$(call period_files,$(SNAPSHOT_FAULT_DIR),$(MENDED_SRC)/tb,,$(SNAPSHOT_FAULT_DIR)/bench.f)
	@$(EXPECT_FAILURE) "a snapshot acknowledged at the edge before the core reset" \
	  "must deliver the cleared counters" sh -c '$(call snapshot_fault_run,functional,)'
	@$(EXPECT_FAILURE) "the same in test mode" \
	  "must deliver the cleared counters" sh -c '$(call snapshot_fault_run,test_mode,+test=test_mode)'
