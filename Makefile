THREADS ?= 8
BUILD ?= build
MACRO_DIR ?= macros
SDC_FUNC ?= constraints/func.sdc
SDC_FLOW ?= constraints/flow_repair.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

export THREADS BUILD MACRO_DIR SDC_FUNC SDC_FLOW RTL_FILES

# The speed grade of the constraints, 8000 when unset
ifneq ($(SPEED_GRADE),)
export SPEED_GRADE
endif

# The low-power revision's flow settings, off when unset
ifneq ($(LOW_POWER),)
export LOW_POWER
endif

# The outline of a derivative, release 1.0's when unset
ifneq ($(OUTLINE),)
export OUTLINE
endif

# A level built on a derivative, none when unset
ifneq ($(LEVEL),)
export LEVEL
endif

# The queue memory of a derivative, ram_1w1r_128x64 when unset
ifneq ($(MACRO),)
export MACRO
endif
MACRO_NAME := $(or $(MACRO),ram_1w1r_128x64)

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/chipkill_slice.v
MACRO_VIEWS := $(MACRO_DIR)/$(MACRO_NAME).lef $(MACRO_DIR)/$(MACRO_NAME)_ss.lib
CORNER_VIEWS := $(MACRO_DIR)/$(MACRO_NAME).lef \
  $(foreach corner,ss tt ff,$(MACRO_DIR)/$(MACRO_NAME)_$(corner).lib)
SDC_INCLUDES := $(wildcard constraints/*.tcl)
SDC_MODES := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
COMMON := flow/settings.tcl flow/settings_8800.tcl flow/checks.tcl tools/tools.mk THREADS=$(THREADS) $(if $(SPEED_GRADE),SPEED_GRADE=$(SPEED_GRADE)) $(if $(LOW_POWER),flow/gates_at_banks.tcl LOW_POWER=$(LOW_POWER)) $(if $(OUTLINE),flow/settings_$(OUTLINE).tcl OUTLINE=$(OUTLINE)) $(if $(LEVEL),flow/settings_$(LEVEL).tcl LEVEL=$(LEVEL)) $(if $(MACRO),MACRO=$(MACRO))
AFTER_TREE := $(SDC_FLOW) $(SDC_INCLUDES) $(CORNER_VIEWS) flow/reports.tcl $(COMMON)
MODES := func shift capture
CORNERS := SS TT FF

.PHONY: all views synth floorplan scan place picture decap_capacitance check_floorplan cts repair grt route gds \
  test clean FORCE
.DELETE_ON_ERROR:

all: place

views:
	python3 macros/gen_ram_views.py

# The sign-off compares the committed views with these.
views_rebuilt:
	python3 macros/gen_ram_views.py $(BUILD)/views

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_DIR)/$(MACRO_NAME)_ss.lib \
	  tools/synth.tcl $(COMMON)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/units.txt

# FLOORPLAN
floorplan: $(PNR_DIR)/1_floorplan.odb

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@scripts/stamp.sh $@ $(NETLIST) $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_VIEWS) \
	  flow/floorplan.tcl flow/tracks.tcl flow/pins.tcl flow/pdn.tcl $(COMMON)

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(PNR_DIR)
	$(call pnr_run,$(PNR_DIR)/1_floorplan.log,flow/floorplan.tcl)

# SCAN SWAP
scan: $(PNR_DIR)/2_scan.odb

$(STAMPS)/scan.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/1_floorplan.odb flow/scan_swap.tcl $(COMMON)

$(PNR_DIR)/2_scan.odb: $(STAMPS)/scan.sha
	$(call pnr_run,$(PNR_DIR)/2_scan.log,flow/scan_swap.tcl)

# PLACEMENT
place: $(PNR_DIR)/3_place.odb picture

$(STAMPS)/gpl.sha: $(PNR_DIR)/2_scan.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/2_scan.odb $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_VIEWS) flow/place.tcl $(COMMON)

$(PNR_DIR)/3_gpl.odb: $(STAMPS)/gpl.sha
	$(call pnr_run,$(PNR_DIR)/3_gpl.log,flow/place.tcl)

$(STAMPS)/stitch.sha: $(PNR_DIR)/3_gpl.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/3_gpl.odb $(SDC_FUNC) $(SDC_INCLUDES) flow/scan_stitch.tcl $(COMMON)

$(PNR_DIR)/3_stitch.odb: $(STAMPS)/stitch.sha
	$(call pnr_run,$(PNR_DIR)/3_stitch.log,flow/scan_stitch.tcl)

$(STAMPS)/detail.sha: $(PNR_DIR)/3_stitch.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/3_stitch.odb $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_VIEWS) flow/detail_place.tcl flow/spares.tcl $(COMMON)

$(PNR_DIR)/3_place.odb: $(STAMPS)/detail.sha
	$(call pnr_run,$(PNR_DIR)/3_place.log,flow/detail_place.tcl)
	@cat $(PNR_DIR)/3_place_timing.txt

$(PNR_DIR)/3_place.def: $(PNR_DIR)/3_place.odb
	@test -f $@

picture: $(PNR_DIR)/3_place.png

$(STAMPS)/picture.sha: $(PNR_DIR)/3_place.def FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/3_place.def flow/draw.tcl flow/settings.tcl

$(PNR_DIR)/3_place.png: $(STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/3_place.def IMAGE=$@ $(OPENROAD) -exit -no_init -no_splash flow/draw.tcl \
	  > $(PNR_DIR)/3_place_picture.log 2>&1

# CLOCK TREE AND REPAIR
cts: $(PNR_DIR)/4_repair_modes.txt

$(STAMPS)/cts.sha: $(PNR_DIR)/3_place.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/3_place.odb $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_VIEWS) flow/cts.tcl \
	  flow/reports.tcl $(COMMON)

$(PNR_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call pnr_run,$(PNR_DIR)/4_cts.log,flow/cts.tcl)
	@cat $(PNR_DIR)/4_cts_clocks.txt

repair: $(PNR_DIR)/4_repair.odb

$(STAMPS)/repair.sha: $(PNR_DIR)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/4_cts.odb flow/repair.tcl $(AFTER_TREE)

$(PNR_DIR)/4_repair.odb: $(STAMPS)/repair.sha
	$(call pnr_run,$(PNR_DIR)/4_repair.log,flow/repair.tcl)
	@sed -n '/after repair/,$$p' $(PNR_DIR)/4_repair_timing.txt

# GLOBAL ROUTE
grt: $(PNR_DIR)/5_grt_modes.txt

$(STAMPS)/grt.sha: $(PNR_DIR)/4_repair.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/4_repair.odb flow/global_route.tcl $(AFTER_TREE)

$(PNR_DIR)/5_grt.odb: $(STAMPS)/grt.sha
	$(call pnr_run,$(PNR_DIR)/5_grt.log,flow/global_route.tcl)
	@sed -n '/after repair/,$$p' $(PNR_DIR)/5_grt_timing.txt

# The fullest tiles of the global route, for the run record.
$(STAMPS)/grt_tiles.sha: $(PNR_DIR)/5_grt.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/5_grt.odb scripts/grt_tiles.tcl scripts/check_common.tcl $(COMMON)

$(PNR_DIR)/5_grt_tiles.txt: $(STAMPS)/grt_tiles.sha
	DB=$(PNR_DIR)/5_grt.odb $(call pnr_script,$(THREADS),scripts/grt_tiles.tcl) > $@.log 2>&1 || { tail -3 $@.log; exit 1; }
	@sed -n '/^tiles of/,$$p' $@.log > $@

# DETAILED ROUTE AND FILL
route: $(PNR_DIR)/6_final_modes.txt $(PNR_DIR)/6_final.png $(PNR_DIR)/5_grt_tiles.txt

$(STAMPS)/route.sha: $(PNR_DIR)/5_grt.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/5_grt.odb flow/detail_route.tcl $(AFTER_TREE)

$(PNR_DIR)/6_final.odb: $(STAMPS)/route.sha
	$(call pnr_run,$(PNR_DIR)/6_final.log,flow/detail_route.tcl)
	@cat $(PNR_DIR)/6_final_timing.txt

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb
	@test -f $@

$(STAMPS)/final_picture.sha: $(PNR_DIR)/6_final.def FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/6_final.def flow/draw.tcl flow/settings.tcl

$(PNR_DIR)/6_final.png: $(STAMPS)/final_picture.sha
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/6_final.def IMAGE=$@ $(OPENROAD) -exit -no_init -no_splash flow/draw.tcl \
	  > $(PNR_DIR)/6_final_picture.log 2>&1

# TIMING OF EACH MODE AND CORNER
# Each stage after the tree is timed in every mode at SS, TT and FF, one session each, as
# sign-off does. The final stage reads the extracted parasitics.
.PRECIOUS: $(STAMPS)/%_modes.sha

$(STAMPS)/%_modes.sha: $(PNR_DIR)/%.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/$*.odb $(SDC_MODES) flow/report_timing.tcl $(AFTER_TREE)

$(PNR_DIR)/%_modes.txt: $(STAMPS)/%_modes.sha
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  STAGE=$* MODE=$$mode CORNER=$$corner \
	    $(call pnr_run,$(PNR_DIR)/$*_$${mode}_$${corner}.log,flow/report_timing.tcl) || exit 1; \
	done; done
	@{ printf '%-8s %-7s %-6s %12s %12s %10s\n' stage mode corner setup_wns_ps hold_wns_ps failing; \
	  for mode in $(MODES); do for corner in $(CORNERS); do head -1 $(PNR_DIR)/$*_$${mode}_$${corner}.txt; \
	  done; done; } > $@
	@cat $@

# GDS
gds: $(PNR_DIR)/6_final.gds

$(STAMPS)/gds.sha: $(PNR_DIR)/6_final.def FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/6_final.def $(MACRO_DIR)/$(MACRO_NAME).lef flow/stream_gds.py \
	  PLATFORM_DIR=$(PLATFORM_DIR)

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Streams the DEF $(1) into the GDS $(2), with the kit's cells and the memories left empty.
stream_gds = $(KLAYOUT) -zz -rd def_file=$(1) -rd gds_file=$(2) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_DIR)/$(MACRO_NAME).lef" \
	  -rd cell_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd allow_empty=$(MACRO_NAME) -r flow/stream_gds.py > $(2:.gds=_gds.log) 2>&1 \
	  || { tail -5 $(2:.gds=_gds.log); exit 1; }; tail -1 $(2:.gds=_gds.log)

$(PNR_DIR)/6_final.gds: $(STAMPS)/gds.sha
	@$(call stream_gds,$(PNR_DIR)/6_final.def,$@)

# The decap cells' capacitance and leakage at each corner, for the fill settings.
decap_capacitance:
	@mkdir -p $(BUILD)/decap
	sh scripts/decap_capacitance.sh $(BUILD)/decap > $(BUILD)/decap/capacitance.txt \
	  || { cat $(BUILD)/decap/capacitance.txt; exit 1; }
	@cat $(BUILD)/decap/capacitance.txt

# CHECKS
check_floorplan: $(PNR_DIR)/3_place.def
	DEF=$< CHAINS=$(PNR_DIR)/scan_chains.txt STAGE=place \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

test: $(PNR_DIR)/1_floorplan.odb
	sh tests/run_checks.sh
	sh tests/splice_checks.sh
	sh tests/slack_compare_checks.sh
	sh tests/power_breakdown_checks.sh
	$(call pnr_run,$(PNR_DIR)/test_flow_checks.log,tests/flow_checks.tcl) || \
	  { grep -E '^(pass|FAIL)' $(PNR_DIR)/test_flow_checks.log; exit 1; }
	@grep -E '^(pass|FAIL)|passed' $(PNR_DIR)/test_flow_checks.log

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(STAMPS)

FORCE:

include eco.mk
include grade.mk
include release_2_1.mk
include release_2_2.mk
include release_3_0.mk
include release_3_1.mk
include reset_repair.mk
include release_4_0.mk
include census.mk
include lockstep.mk
include power_gates.mk
include checks.mk
include ci.mk
