# RELEASE 2.2: POWER RECOVERY ON THE DDR5-8800 GRADE
# The patches in eco/release_2_2 are applied to a copy of release 2.1's sources, and the copy
# is laid out afresh in build/lp from its own netlist, in release 1.0's outline and pins, with
# the register gates moved to their banks before the tree is built (LOW_POWER).
R22 := eco/release_2_2
LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_PNR := $(LP_BUILD)/pnr
LP_STAMPS := $(LP_BUILD)/stamps
LP_PATCHES := $(sort $(wildcard $(R22)/*.patch))
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_CONFIG := signoff/chipkill_slice_8800_lp.toml
LP_LAYOUT := $(LP_PNR)/6_final
LP_VARS = BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" SPEED_GRADE=$(GRADE) LOW_POWER=1

.PHONY: lp_sources lp_synth lp_place lp lp_checks lp_signoff_run lp_signoff_function lp_signoff_early \
  lp_equiv_placed lp_handoff lp_picture lp_gates lp_lockstep test_lp_lockstep power_breakdown lp_power_breakdown lp_flow_power lp_hold_fanout

# PATCHED COPY
# The testbench and model are release 2.1's, unchanged.
lp_sources: $(LP_SRC)/applied

$(LP_STAMPS)/sources.sha: $(R21_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(R21_SRC)/applied $(addprefix $(R21_SRC)/,$(RTL_FILES)) \
	  $(sort $(wildcard $(R21_SRC)/tb/* $(R21_SRC)/model/*)) $(LP_PATCHES)

$(LP_SRC)/applied: $(LP_STAMPS)/sources.sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(R21_SRC)/rtl $(R21_SRC)/tb $(R21_SRC)/model $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 < $$patch || exit 1; done
	@{ cat $(R21_SRC)/applied; ls $(LP_PATCHES); } > $@

# LAYOUT
lp_synth: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory synth $(LP_VARS)

lp_place: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory place check_floorplan $(LP_VARS)

lp: $(LP_SRC)/applied
	@$(MAKE) --no-print-directory route gds $(LP_VARS)

# CHECKS AND SIGN-OFF
lp_checks: lp
	$(MAKE) checks $(LP_VARS) DB=$(LP_PNR)/6_final.odb TB_DIR=$(LP_SRC)/tb

lp_signoff_run: lp views_rebuilt lp_picture
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800_lp

# The lock, design and bench checks of release 2.2's configuration, for CI
lp_signoff_function: lp_sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/lp_function

lp_signoff_early: lp_place
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_PNR)/3_place.def --out $(SIGNOFF_OUT)/lp_early

lp_equiv_placed: lp_place
	$(MAKE) equiv $(LP_VARS) DB=$(LP_PNR)/3_place.odb

# PICTURE
lp_picture: lp
	QT_QPA_PLATFORM=offscreen DEF=$(LP_LAYOUT).def IMAGE=doc/layout_8800_lp.png DENSITY_IMAGE=$(LP_PNR)/6_final_density.png \
	  RESOLUTION=0.3 $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(LP_PNR)/doc_picture.log 2>&1

# HAND-OFF
lp_handoff:
	$(MAKE) handoff SPEED_GRADE=$(GRADE) LAYOUT=$(LP_LAYOUT) HANDOFF_DIR=$(BUILD)/handoff_8800_lp \
	  HANDOFF_WORK=$(BUILD)/handoff_8800_lp_work SIGNOFF_REPORT=$(SIGNOFF_OUT)/chipkill_slice_8800_lp/report.json

# LOCKSTEP AGAINST RELEASE 2.1
# Every run of the main testbench at LANES = 8, and the runs with read errors at LANES = 4
lp_lockstep: lp_sources grade_eco_sources
	$(MAKE) bench_lockstep LOCKSTEP_RTL="$(LP_RTL_FILES)" LOCKSTEP_DIR=$(LP_BUILD)/lockstep
	$(MAKE) bench_lockstep LOCKSTEP_RTL="$(LP_RTL_FILES)" LOCKSTEP_DIR=$(LP_BUILD)/lockstep_lanes4 \
	  LOCKSTEP_DEFINES="-D CHIPKILL_LANES=4" LOCKSTEP_RUNS="workload devices poison writes reset_core"

# Stage 3 enabled one edge late on a copy of release 2.2 must fail the lockstep with its own
# message, whatever the main testbench finds.
LP_LOCKSTEP_TEST := $(LP_BUILD)/lockstep_test

test_lp_lockstep: lp_sources grade_eco_sources
	@rm -rf $(LP_LOCKSTEP_TEST) && mkdir -p $(LP_LOCKSTEP_TEST)
	cp -r $(LP_SRC)/rtl $(LP_LOCKSTEP_TEST)/
	patch -s -p1 -d $(LP_LOCKSTEP_TEST) < tests/faults/lockstep_late_stage.patch
	$(EXPECT_FAILURE) "stage 3 enabled one edge late" "lockstep: lnk_out_data differs" \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_lockstep LOCKSTEP_RUNS=workload \
	  LOCKSTEP_DIR=$(LP_LOCKSTEP_TEST)/runs LOCKSTEP_RTL="$(addprefix $(LP_LOCKSTEP_TEST)/,$(RTL_FILES))"

# Where the hold cells on each port input stand against its fan-out (design review row 22), in
# releases 2.0 and 2.2
lp_hold_fanout: lp grade
	@for netlist in $(GRADE_LAYOUT).v $(LP_LAYOUT).v; do echo "$$netlist"; \
	  python3 scripts/hold_fanout.py $$netlist > $$netlist.hold_fanout.txt || exit 1; \
	  grep -v 'no hold cell' $$netlist.hold_fanout.txt; done

# POWER BREAKDOWN
# The sign-off's instance power and pin activity of a routed layout, split by group, unit, gate
# and register bank. The banks' share of edges at which they keep their value comes from a run
# of the workload on the layout's RTL with every register dumped.
BREAKDOWN_RUN = +test=workload +period_ns=0.909 +link_period_ns=0.909
breakdown_files = mkdir -p $(2) && printf '%s\n' +incdir+$(1)/tb $(ICG_MODEL) $(addprefix $(1)/,$(RTL_FILES)) \
  $(MACRO_DIR)/$(MACRO_NAME).sv $(1)/model/chipkill_model_pkg.sv $(1)/tb/chipkill_tb_pkg.sv \
  $(1)/tb/chipkill_slice_tb.sv > $(2)/workload.f
# $(1) sources, $(2) output folder, $(3) sign-off folder, $(4) routed netlist
breakdown = $(call breakdown_files,$(1),$(2)) && \
  $(call sim_bench_dump,$(2)/workload.f,chipkill_slice_tb,$(2)/workload.vcd) $(BREAKDOWN_RUN) \
    > $(2)/workload.log 2>&1 && test "$$(tail -1 $(2)/workload.log)" = "BENCH PASS" && \
  python3 scripts/power_breakdown.py --instances $(3)/power/instances.tsv --activity $(3)/activity/activity.tcl \
    --netlist $(4) --vcd $(2)/workload.vcd > $(2)/breakdown.txt && rm $(2)/workload.vcd && cat $(2)/breakdown.txt

# The flow's own power report at placement and global route, release 2.0's layout with release
# 2.1's workload against release 2.2's, for judging changes before detailed routing
FLOW_POWER_STAGES := 3_place 5_grt
flow_workload = $(call breakdown_files,$(1),$(2)) && \
  $(call sim_bench_dump,$(2)/workload.f,chipkill_slice_tb,$(2)/workload.vcd) $(BREAKDOWN_RUN) > $(2)/workload.log 2>&1 && \
  test "$$(tail -1 $(2)/workload.log)" = "BENCH PASS"
flow_power = for stage in $(FLOW_POWER_STAGES); do \
  STAGE=$$stage VCD=$(2)/workload.vcd BUILD=$(1) SPEED_GRADE=$(GRADE) \
    $(call pnr_script,$(THREADS),flow/power_report.tcl) > $(2)/$$stage.log 2>&1 || { tail -3 $(2)/$$stage.log; exit 1; }; \
  printf '%-24s %-8s %s\n' $(1) $$stage "$$(grep '^Total' $(2)/$$stage.log)"; done

lp_flow_power: lp_sources grade_eco_sources
	@$(call flow_workload,$(R21_SRC),$(GRADE_BUILD)/flow_power)
	@$(call flow_workload,$(LP_SRC),$(LP_BUILD)/flow_power)
	@$(call flow_power,$(GRADE_BUILD),$(GRADE_BUILD)/flow_power)
	@$(call flow_power,$(LP_BUILD),$(LP_BUILD)/flow_power)

power_breakdown: grade_eco_sources
	@$(call breakdown,$(R21_SRC),$(R21_BUILD)/breakdown,$(SIGNOFF_OUT)/chipkill_slice_8800-eco,$(R21_LAYOUT).v)

lp_power_breakdown: lp_sources
	@$(call breakdown,$(LP_SRC),$(LP_BUILD)/breakdown,$(SIGNOFF_OUT)/chipkill_slice_8800_lp,$(LP_LAYOUT).v)
