# RELEASE 3.1: AREA RECOVERY ON RELEASE 3.0
# Release 3.0's sources, outline and settings, laid out afresh in build/compact_area with the
# port buffer cells and the recovery stage of flow/settings_area.tcl. The recovery stage
# starts from the routed layout and writes 7_recover.*.
AREA_BUILD := $(BUILD)/compact_area
AREA_PNR := $(AREA_BUILD)/pnr
AREA_CONFIG := signoff/chipkill_slice_8800_compact_area.toml
AREA_LAYOUT := $(AREA_PNR)/7_recover
AREA_VARS = BUILD=$(AREA_BUILD) RTL_FILES="$(LP_RTL_FILES)" SPEED_GRADE=$(GRADE) LOW_POWER=1 OUTLINE=compact LEVEL=area

.PHONY: recover area_place area_grt area area_checks area_signoff_run area_signoff_function area_signoff_early \
  area_equiv_placed area_picture area_handoff test_area_floorplan test_area_utilization area_power_breakdown

# RECOVERY STAGE
recover: $(PNR_DIR)/7_recover_modes.txt $(PNR_DIR)/7_recover.gds

$(STAMPS)/recover.sha: $(PNR_DIR)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef flow/recover.tcl $(AFTER_TREE)

$(PNR_DIR)/7_recover.odb: $(STAMPS)/recover.sha
	$(call pnr_run,$(PNR_DIR)/7_recover.log,flow/recover.tcl) || { grep -h '^FLOW CHECK\|ERROR' $(PNR_DIR)/7_recover.log; exit 1; }
	@grep '^recovery:' $(PNR_DIR)/7_recover.log
	@sed -n '/after recovery/,$$p' $(PNR_DIR)/7_recover_timing.txt

$(PNR_DIR)/7_recover.def $(PNR_DIR)/7_recover.v $(PNR_DIR)/7_recover.spef: $(PNR_DIR)/7_recover.odb
	@test -f $@

$(STAMPS)/recover_gds.sha: $(PNR_DIR)/7_recover.def FORCE
	@scripts/stamp.sh $@ $(PNR_DIR)/7_recover.def $(MACRO_DIR)/ram_1w1r_128x64.lef flow/stream_gds.py \
	  PLATFORM_DIR=$(PLATFORM_DIR)

$(PNR_DIR)/7_recover.gds: $(STAMPS)/recover_gds.sha
	@$(call stream_gds,$(PNR_DIR)/7_recover.def,$@)

# LAYOUT
area_place: lp_sources
	@$(MAKE) --no-print-directory place check_floorplan $(AREA_VARS)

area_grt: lp_sources
	@$(MAKE) --no-print-directory grt $(AREA_VARS)

area: lp_sources
	@$(MAKE) --no-print-directory route gds recover $(AREA_VARS)

# CHECKS
area_checks: area
	$(MAKE) checks $(AREA_VARS) DB=$(AREA_LAYOUT).odb TB_DIR=$(LP_SRC)/tb

area_signoff_run: area views_rebuilt area_picture
	$(SIGNOFF) run $(AREA_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800_compact_area

# The lock and design checks of this level's configuration, for CI. Its bench is release 2.2's,
# which CI runs once for all three levels.
area_signoff_function: lp_sources
	$(SIGNOFF) run $(AREA_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/area_function

area_signoff_early: area_place
	$(SIGNOFF) run $(AREA_CONFIG) --early $(AREA_PNR)/3_place.def --out $(SIGNOFF_OUT)/area_early

area_equiv_placed: area_place
	$(MAKE) equiv $(AREA_VARS) DB=$(AREA_PNR)/3_place.odb

# PICTURE
area_picture: area
	QT_QPA_PLATFORM=offscreen DEF=$(AREA_LAYOUT).def IMAGE=doc/layout_8800_compact_area.png \
	  DENSITY_IMAGE=$(AREA_PNR)/7_recover_density.png RESOLUTION=0.3 \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(AREA_PNR)/doc_picture.log 2>&1

# HAND-OFF
area_handoff:
	$(MAKE) handoff SPEED_GRADE=$(GRADE) OUTLINE=compact LEVEL=area LAYOUT=$(AREA_LAYOUT) \
	  HANDOFF_DIR=$(BUILD)/handoff_8800_compact_area HANDOFF_WORK=$(BUILD)/handoff_8800_compact_area_work \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/chipkill_slice_8800_compact_area/report.json

# CHECK WINDOWS
# The placement check keeps release 3.0's band, so it must pass on this level's placement and
# reject release 2.2's. The routed window must reject release 3.0's routed layout, and release
# 3.0's window this level's.
test_area_floorplan: area_place lp_place
	$(call compact_floorplan_with,$(AREA_PNR),OUTLINE=compact LEVEL=area)
	$(EXPECT_FAILURE) "release 2.2's placement against this level's floorplan" \
	  "FAIL: utilization .*range 6[0-9]\..*|FAIL: macros out of place" \
	  $(call compact_floorplan_with,$(LP_PNR),OUTLINE=compact LEVEL=area)

test_area_utilization: area compact
	$(EXPECT_FAILURE) "release 3.0's routed layout against this level's window" \
	  "FAIL: utilization .* outside 63.5 to 65.5%" $(call compact_utilization_with,$(COMPACT_PNR),OUTLINE=compact LEVEL=area)
	$(EXPECT_FAILURE) "this level's routed layout against release 3.0's window" \
	  "FAIL: utilization .* outside 65.8 to 67.8%" \
	  env DB=$(AREA_LAYOUT).odb SPEED_GRADE=$(GRADE) LOW_POWER=1 OUTLINE=compact \
	  $(call pnr_script,$(CHECK_THREADS),scripts/check_utilization.tcl)

# POWER BREAKDOWN
area_power_breakdown: lp_sources
	@$(call breakdown,$(LP_SRC),$(AREA_BUILD)/breakdown,$(SIGNOFF_OUT)/chipkill_slice_8800_compact_area,$(AREA_LAYOUT).v)
