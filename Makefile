THREADS ?= 8
BUILD ?= build
MACRO_DIR ?= macros
SDC_FUNC ?= constraints/func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD ?= openroad

export THREADS BUILD MACRO_DIR SDC_FUNC RTL_FILES

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/chipkill_slice.v
MACRO_VIEWS := $(MACRO_DIR)/ram_1w1r_128x64.lef $(MACRO_DIR)/ram_1w1r_128x64_ss.lib
SDC_INCLUDES := $(wildcard constraints/*.tcl)
COMMON := flow/settings.tcl flow/checks.tcl tools/tools.mk THREADS=$(THREADS)

.PHONY: all views synth floorplan scan place picture check_floorplan test clean FORCE
.DELETE_ON_ERROR:

all: place

views:
	python3 macros/gen_ram_views.py

# SYNTHESIS
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_DIR)/ram_1w1r_128x64_ss.lib \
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
	@scripts/stamp.sh $@ $(PNR_DIR)/3_stitch.odb $(SDC_FUNC) $(SDC_INCLUDES) $(MACRO_VIEWS) flow/detail_place.tcl $(COMMON)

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

# CHECKS
check_floorplan: $(PNR_DIR)/3_place.def
	DEF=$< CHAINS=$(PNR_DIR)/scan_chains.txt STAGE=place \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

test: $(PNR_DIR)/1_floorplan.odb
	sh tests/run_checks.sh
	$(call pnr_run,$(PNR_DIR)/test_flow_checks.log,tests/flow_checks.tcl) || \
	  { grep -E '^(pass|FAIL)' $(PNR_DIR)/test_flow_checks.log; exit 1; }
	@grep -E '^(pass|FAIL)|passed' $(PNR_DIR)/test_flow_checks.log

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(STAMPS)

FORCE:
