# RELEASE 4.0: DEEP-QUEUE DERIVATIVE OF RELEASE 2.2
# The patches in eco/release_4_0 (RTL, testbench and model) are applied to a copy of release
# 2.2's sources with the reset repair, and the copy is laid out in build/deep from its own
# netlist, on the 256x64 memories, in an outline of its own from flow/settings_deep.tcl.
R40 := eco/release_4_0
DEEP_BUILD := $(BUILD)/deep
DEEP_SRC := $(DEEP_BUILD)/src
DEEP_PNR := $(DEEP_BUILD)/pnr
DEEP_STAMPS := $(DEEP_BUILD)/stamps
DEEP_PATCHES := $(sort $(wildcard $(R40)/*.patch))
DEEP_RTL_FILES = $(addprefix $(DEEP_SRC)/,$(RTL_FILES))
DEEP_CONFIG := signoff/chipkill_slice_8800_deep.toml
DEEP_LAYOUT := $(DEEP_PNR)/6_final
DEEP_MACRO := ram_1w1r_256x64
DEEP_VARS = BUILD=$(DEEP_BUILD) RTL_FILES="$(DEEP_RTL_FILES)" SPEED_GRADE=$(GRADE) LOW_POWER=1 OUTLINE=deep \
  MACRO=$(DEEP_MACRO)

.PHONY: deep_sources deep_synth deep_floorplan deep_place deep_grt deep deep_checks deep_signoff_run \
  deep_signoff_function deep_signoff_early deep_equiv_placed deep_picture

# PATCHED COPY
deep_sources: $(DEEP_SRC)/applied

$(DEEP_STAMPS)/sources.sha: $(MENDED_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(MENDED_SRC)/applied $(addprefix $(MENDED_SRC)/,$(RTL_FILES)) \
	  $(sort $(wildcard $(MENDED_SRC)/tb/* $(MENDED_SRC)/model/*)) $(DEEP_PATCHES)

$(DEEP_SRC)/applied: $(DEEP_STAMPS)/sources.sha
	rm -rf $(DEEP_SRC)
	mkdir -p $(DEEP_SRC)
	cp -r $(MENDED_SRC)/rtl $(MENDED_SRC)/tb $(MENDED_SRC)/model $(DEEP_SRC)/
	for patch in $(DEEP_PATCHES); do patch -s -d $(DEEP_SRC) -p1 < $$patch || exit 1; done
	@{ cat $(MENDED_SRC)/applied; printf '%s\n' $(DEEP_PATCHES); } > $@

# LAYOUT
deep_synth: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory synth $(DEEP_VARS)

deep_floorplan: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory floorplan $(DEEP_VARS)

deep_place: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory place check_floorplan $(DEEP_VARS)

deep_grt: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory grt $(DEEP_VARS)

deep: $(DEEP_SRC)/applied
	@$(MAKE) --no-print-directory route gds $(DEEP_VARS)

# CHECKS AND SIGN-OFF
deep_checks: deep
	$(MAKE) checks $(DEEP_VARS) DB=$(DEEP_PNR)/6_final.odb TB_DIR=$(DEEP_SRC)/tb

deep_signoff_run: deep views_rebuilt deep_picture
	$(SIGNOFF) run $(DEEP_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800_deep

# The lock, design and bench checks of the derivative's configuration, with its mutants, for CI
deep_signoff_function: deep_sources
	$(SIGNOFF) run $(DEEP_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/deep_function

deep_signoff_early: deep_place
	$(SIGNOFF) run $(DEEP_CONFIG) --early $(DEEP_PNR)/3_place.def --out $(SIGNOFF_OUT)/deep_early

deep_equiv_placed: deep_place
	$(MAKE) equiv $(DEEP_VARS) DB=$(DEEP_PNR)/3_place.odb

# PICTURE
deep_picture: deep
	QT_QPA_PLATFORM=offscreen MACRO=$(DEEP_MACRO) DEF=$(DEEP_LAYOUT).def IMAGE=doc/layout_8800_deep.png \
	  DENSITY_IMAGE=$(DEEP_PNR)/6_final_density.png RESOLUTION=0.3 \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(DEEP_PNR)/doc_picture.log 2>&1

# FLOORPLAN FIGURES
# Worst setup slack at SS of each class of functional path, the wire length of the memory and
# data port nets and the fullest tiles at global route, for release 2.2 and a trial of the
# derivative in DEEP_TRIAL_BUILD with the settings of DEEP_TRIAL_OUTLINE
DEEP_TRIAL_BUILD ?= $(DEEP_BUILD)
DEEP_TRIAL_OUTLINE ?= deep

.PHONY: deep_floorplan_figures
deep_floorplan_figures: lp
	@for build in $(LP_BUILD):OUTLINE=: $(DEEP_TRIAL_BUILD):OUTLINE=$(DEEP_TRIAL_OUTLINE):MACRO=$(DEEP_MACRO); do \
	  folder=$${build%%:*}; settings=$$(echo $${build#*:} | tr ':' ' '); echo "$$folder"; \
	  env STAGE=5_grt BUILD=$$folder SPEED_GRADE=$(GRADE) LOW_POWER=1 $$settings \
	    $(call pnr_script,$(THREADS),scripts/path_classes.tcl) > $$folder/pnr/5_grt_classes.log 2>&1 \
	    || { tail -3 $$folder/pnr/5_grt_classes.log; exit 1; }; \
	  sed -n '/^class/,$$p' $$folder/pnr/5_grt_classes.log; \
	  env DB=$$folder/pnr/5_grt.odb SPEED_GRADE=$(GRADE) $$settings \
	    $(call pnr_script,$(THREADS),scripts/bus_lengths.tcl) > $$folder/pnr/5_grt_buses.log 2>&1 \
	    || { tail -3 $$folder/pnr/5_grt_buses.log; exit 1; }; \
	  sed -n '/^group/,$$p' $$folder/pnr/5_grt_buses.log; \
	  env DB=$$folder/pnr/5_grt.odb SPEED_GRADE=$(GRADE) LOW_POWER=1 $$settings \
	    $(call pnr_script,$(THREADS),scripts/grt_tiles.tcl) > $$folder/pnr/5_grt_tiles.log 2>&1 \
	    || { tail -3 $$folder/pnr/5_grt_tiles.log; exit 1; }; \
	  sed -n '/^tiles of/,$$p' $$folder/pnr/5_grt_tiles.log | head -12; done

# CENSUS AGAINST RELEASE 2.2
# The standard cells of release 2.2 and of the derivative by group at one stage, from netlists
# written out of each stage's database (the routed netlists at 6_final)
CENSUS_STAGE ?= 6_final
DEEP_CENSUS := $(DEEP_BUILD)/census

.PHONY: deep_census
deep_census:
	@mkdir -p $(DEEP_CENSUS)
	@for build in 2.2:$(LP_BUILD):MACRO= 4.0:$(DEEP_BUILD):MACRO=$(DEEP_MACRO); do \
	  label=$${build%%:*}; rest=$${build#*:}; folder=$${rest%%:*}; macro=$${rest#*:}; \
	  netlist=$(DEEP_CENSUS)/$${label}_$(CENSUS_STAGE).v; \
	  env DB=$$folder/pnr/$(CENSUS_STAGE).odb NETLIST=$$netlist $$macro \
	    $(call pnr_script,$(THREADS),scripts/write_netlist.tcl) > $$netlist.log 2>&1 \
	    || { tail -3 $$netlist.log; exit 1; }; done
	python3 scripts/cell_census.py --netlist $(DEEP_CENSUS)/2.2_$(CENSUS_STAGE).v --label 2.2 \
	  $(addprefix --lef ,$(CELL_LEFS)) --compare $(DEEP_CENSUS)/4.0_$(CENSUS_STAGE).v --compare-label 4.0 \
	  > $(DEEP_CENSUS)/against_2_2_$(CENSUS_STAGE).txt
	@sed -n '/^Cells by group/,/^Memories/p' $(DEEP_CENSUS)/against_2_2_$(CENSUS_STAGE).txt

# CHECK WINDOWS
# The floorplan check takes the derivative's memory places from its settings, and must reject
# release 2.2's placement with them. The other way round is no test, since release 2.2's
# settings only ask each group to keep to its half of the die, which the derivative's places do.
deep_floorplan_with = env DEF=$(1)/3_place.def CHAINS=$(1)/scan_chains.txt STAGE=place SPEED_GRADE=$(GRADE) \
  LOW_POWER=1 $(2) $(call pnr_script,$(CHECK_THREADS),scripts/check_floorplan.tcl)

.PHONY: test_deep_floorplan
test_deep_floorplan: deep_place lp_place
	$(EXPECT_FAILURE) "release 2.2's placement against the derivative's floorplan" \
	  "FAIL: macros out of place" $(call deep_floorplan_with,$(LP_PNR),OUTLINE=deep)

# CLOCK GATES OF THE DERIVATIVE
# The power-gate bench of the derivative's copy with its unit rules, on its RTL and memory
.PHONY: deep_bench_power_gates
deep_bench_power_gates: deep_sources
	@$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_power_gates POWER_GATE_SRC=$(DEEP_SRC) \
	  POWER_GATE_TB=$(DEEP_SRC)/tb/chipkill_power_gate_tb.sv POWER_GATE_DIR=$(DEEP_BUILD)/checks/power_gates \
	  MACRO=$(DEEP_MACRO) POWER_GATE_LANES4_RUNS=

# POWER BREAKDOWN
# The sign-off's instance power of the derivative's routed layout by group, unit and gate, with
# the workload of its own bench
.PHONY: deep_power_breakdown deep_power_breakdown_run
deep_power_breakdown: deep_sources
	@$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) deep_power_breakdown_run MACRO=$(DEEP_MACRO)

deep_power_breakdown_run:
	@$(call breakdown,$(DEEP_SRC),$(DEEP_BUILD)/breakdown,$(SIGNOFF_OUT)/chipkill_slice_8800_deep,$(DEEP_LAYOUT).v)

# A write-queue map gate held open, on a copy of the derivative's sources
DEEP_POWER_GATE_TEST := $(DEEP_BUILD)/checks/power_gates_test

.PHONY: test_deep_bench_power_gates
test_deep_bench_power_gates: deep_sources
	@rm -rf $(DEEP_POWER_GATE_TEST) && mkdir -p $(DEEP_POWER_GATE_TEST)
	cp -r $(DEEP_SRC) $(DEEP_POWER_GATE_TEST)/src
	patch -s -p1 -d $(DEEP_POWER_GATE_TEST)/src < tests/faults/map_gate_open.patch
	$(EXPECT_FAILURE) "a write-queue map gate held open" "internal observation: .*map" \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench_power_gates POWER_GATE_SRC=$(DEEP_POWER_GATE_TEST)/src \
	  POWER_GATE_TB=$(DEEP_POWER_GATE_TEST)/src/tb/chipkill_power_gate_tb.sv MACRO=$(DEEP_MACRO) \
	  POWER_GATE_DIR=$(DEEP_POWER_GATE_TEST)/runs POWER_GATE_RUNS=registers POWER_GATE_LANES4_RUNS=
