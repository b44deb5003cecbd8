# RELEASE 3.0: COMPACT DERIVATIVE OF RELEASE 2.2
# Release 2.2's patched copy, unchanged, laid out afresh in build/compact in the top level's
# outline of 149.04 x 93.15 um, with its memories, grid, spares and check windows from
# flow/settings_compact.tcl.
COMPACT_BUILD := $(BUILD)/compact
COMPACT_PNR := $(COMPACT_BUILD)/pnr
COMPACT_CONFIG := signoff/chipkill_slice_8800_compact.toml
COMPACT_LAYOUT := $(COMPACT_PNR)/6_final
COMPACT_VARS = BUILD=$(COMPACT_BUILD) RTL_FILES="$(LP_RTL_FILES)" SPEED_GRADE=$(GRADE) LOW_POWER=1 OUTLINE=compact

.PHONY: compact_synth compact_floorplan compact_place compact compact_checks compact_signoff_run compact_signoff_function \
  compact_signoff_early compact_equiv_placed compact_picture compact_handoff test_compact_floorplan \
  test_compact_utilization compact_power_breakdown compact_floorplan_figures

# LAYOUT
compact_synth: lp_sources
	@$(MAKE) --no-print-directory synth $(COMPACT_VARS)

compact_floorplan: lp_sources
	@$(MAKE) --no-print-directory floorplan $(COMPACT_VARS)

compact_place: lp_sources
	@$(MAKE) --no-print-directory place check_floorplan $(COMPACT_VARS)

compact: lp_sources
	@$(MAKE) --no-print-directory route gds $(COMPACT_VARS)

# CHECKS AND SIGN-OFF
compact_checks: compact
	$(MAKE) checks $(COMPACT_VARS) DB=$(COMPACT_PNR)/6_final.odb TB_DIR=$(LP_SRC)/tb

compact_signoff_run: compact views_rebuilt compact_picture
	$(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800_compact

# The lock and design checks of the derivative's configuration, for CI. Its bench is release
# 2.2's, which CI runs once for both.
compact_signoff_function: lp_sources
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design --out $(SIGNOFF_OUT)/compact_function

compact_signoff_early: compact_place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_PNR)/3_place.def --out $(SIGNOFF_OUT)/compact_early

compact_equiv_placed: compact_place
	$(MAKE) equiv $(COMPACT_VARS) DB=$(COMPACT_PNR)/3_place.odb

# PICTURE
compact_picture: compact
	QT_QPA_PLATFORM=offscreen DEF=$(COMPACT_LAYOUT).def IMAGE=doc/layout_8800_compact.png \
	  DENSITY_IMAGE=$(COMPACT_PNR)/6_final_density.png RESOLUTION=0.3 \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(COMPACT_PNR)/doc_picture.log 2>&1

# HAND-OFF
compact_handoff:
	$(MAKE) handoff SPEED_GRADE=$(GRADE) OUTLINE=compact LAYOUT=$(COMPACT_LAYOUT) HANDOFF_DIR=$(BUILD)/handoff_8800_compact \
	  HANDOFF_WORK=$(BUILD)/handoff_8800_compact_work SIGNOFF_REPORT=$(SIGNOFF_OUT)/chipkill_slice_8800_compact/report.json

# CHECK WINDOWS
# The floorplan check takes its utilization window and memory places from each level's
# settings. With the derivative's settings it must reject release 2.2's placement, and with
# release 2.2's settings the derivative's.
compact_floorplan_with = env DEF=$(1)/3_place.def CHAINS=$(1)/scan_chains.txt STAGE=place SPEED_GRADE=$(GRADE) \
  LOW_POWER=1 $(2) $(call pnr_script,$(CHECK_THREADS),scripts/check_floorplan.tcl)

test_compact_floorplan: compact_place lp_place
	$(EXPECT_FAILURE) "release 2.2's placement against the derivative's floorplan" \
	  "FAIL: utilization .*range 6[0-9]\..*|FAIL: macros out of place" \
	  $(call compact_floorplan_with,$(LP_PNR),OUTLINE=compact)
	$(EXPECT_FAILURE) "the derivative's placement against release 2.2's floorplan" \
	  "FAIL: utilization .*range [45][0-9]\." \
	  $(call compact_floorplan_with,$(COMPACT_PNR),OUTLINE=)

# The same for the routed utilization, where the window's lower bound applies too
compact_utilization_with = env DB=$(1)/6_final.odb SPEED_GRADE=$(GRADE) LOW_POWER=1 $(2) \
  $(call pnr_script,$(CHECK_THREADS),scripts/check_utilization.tcl)

test_compact_utilization: compact lp
	$(EXPECT_FAILURE) "release 2.2's routed layout against the derivative's window" \
	  "FAIL: utilization .* outside 65.8 to 67.8%" $(call compact_utilization_with,$(LP_PNR),OUTLINE=compact)
	$(EXPECT_FAILURE) "the derivative's routed layout against release 2.2's window" \
	  "FAIL: utilization .* outside 52.0 to 54.0%" $(call compact_utilization_with,$(COMPACT_PNR),OUTLINE=)

# POWER BREAKDOWN
compact_power_breakdown: lp_sources
	@$(call breakdown,$(LP_SRC),$(COMPACT_BUILD)/breakdown,$(SIGNOFF_OUT)/chipkill_slice_8800_compact,$(COMPACT_LAYOUT).v)

# FLOORPLAN FIGURES
# Worst setup slack at SS of each class of functional path, and the wire length of the memory
# and data port nets, at global route, in release 2.2 and the derivative
compact_floorplan_figures: lp compact
	@for build in $(LP_BUILD):OUTLINE= $(COMPACT_BUILD):OUTLINE=compact; do \
	  folder=$${build%%:*}; outline=$${build#*:}; echo "$$folder"; \
	  env STAGE=5_grt BUILD=$$folder SPEED_GRADE=$(GRADE) LOW_POWER=1 $$outline \
	    $(call pnr_script,$(THREADS),scripts/path_classes.tcl) > $$folder/pnr/5_grt_classes.log 2>&1 \
	    || { tail -3 $$folder/pnr/5_grt_classes.log; exit 1; }; \
	  sed -n '/^class/,$$p' $$folder/pnr/5_grt_classes.log; \
	  env DB=$$folder/pnr/5_grt.odb SPEED_GRADE=$(GRADE) $$outline \
	    $(call pnr_script,$(THREADS),scripts/bus_lengths.tcl) > $$folder/pnr/5_grt_buses.log 2>&1 \
	    || { tail -3 $$folder/pnr/5_grt_buses.log; exit 1; }; \
	  sed -n '/^group/,$$p' $$folder/pnr/5_grt_buses.log; done
