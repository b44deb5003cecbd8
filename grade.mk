# RELEASE 2.0: THE DDR5-8800 SPEED GRADE
# The grade builds from release 1.1's patched copy, with the grade's own patches from
# grade_8800/ applied after release 1.1's, and is laid out afresh in build/grade from its own
# netlist, with clk_core and clk_lnk at 0.909 ns. The stage rules are those of release 1.0,
# run with the grade's folder, sources and speed grade.
GRADE := 8800
GRADE_BUILD := $(BUILD)/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PNR := $(GRADE_BUILD)/pnr
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_PATCHES := $(sort $(wildcard grade_8800/*.patch))
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_CONFIG := signoff/chipkill_slice_8800.toml
GRADE_LAYOUT := $(GRADE_PNR)/6_final
GRADE_VARS = BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" SPEED_GRADE=$(GRADE)

.PHONY: grade_sources grade_synth grade_place grade grade_checks grade_signoff_run grade_signoff_function \
  grade_signoff_early grade_handoff grade_baseline grade_picture

# PATCHED COPY
grade_sources: $(GRADE_SRC)/applied

$(GRADE_STAMPS)/sources.sha: $(ECO_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(ECO_SRC)/applied $(addprefix $(ECO_SRC)/,$(RTL_FILES)) \
	  $(sort $(wildcard $(ECO_SRC)/tb/* $(ECO_SRC)/model/*)) $(GRADE_PATCHES)

$(GRADE_SRC)/applied: $(GRADE_STAMPS)/sources.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	@{ cat $(ECO_SRC)/applied; ls $(GRADE_PATCHES) 2> /dev/null; } > $@

# LAYOUT
grade_synth: $(GRADE_SRC)/applied
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade_place: $(GRADE_SRC)/applied
	@$(MAKE) --no-print-directory place check_floorplan $(GRADE_VARS)

grade: $(GRADE_SRC)/applied
	@$(MAKE) --no-print-directory route gds $(GRADE_VARS)

# CHECKS AND SIGN-OFF
grade_checks: grade
	$(MAKE) checks $(GRADE_VARS) DB=$(GRADE_PNR)/6_final.odb TB_DIR=$(GRADE_SRC)/tb

grade_signoff_run: grade views_rebuilt grade_picture
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800

# The lock, design and bench checks of the grade's configuration, for CI
grade_signoff_function: grade_sources
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_function

grade_signoff_early: grade_place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_PNR)/3_place.def --out $(SIGNOFF_OUT)/grade_early

# PICTURE
# The grade's routed layout for the README, drawn as release 1.1's is.
grade_picture: grade
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_LAYOUT).def IMAGE=doc/layout_8800.png DENSITY_IMAGE=$(GRADE_PNR)/6_final_density.png \
	  RESOLUTION=0.3 $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(GRADE_PNR)/doc_picture.log 2>&1

# HAND-OFF
grade_handoff:
	$(MAKE) handoff SPEED_GRADE=$(GRADE) LAYOUT=$(GRADE_LAYOUT) HANDOFF_DIR=$(BUILD)/handoff_8800 \
	  HANDOFF_WORK=$(BUILD)/handoff_8800_work SIGNOFF_REPORT=$(SIGNOFF_OUT)/chipkill_slice_8800/report.json

# BASELINE
# Release 1.1's routed database timed against the grade's constraints, with no flow: every
# mode at SS, TT and FF, and the failing endpoints of each class with the worst path of each.
GRADE_BASELINE := $(GRADE_BUILD)/baseline

grade_baseline: eco
	@mkdir -p $(GRADE_BASELINE)
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner DB=$(ECO_PNR)/7_eco.odb SPEF=$(ECO_PNR)/7_eco.spef SPEED_GRADE=$(GRADE) \
	    OUTPUT=$(GRADE_BASELINE)/$${mode}_$$corner.txt $(call pnr_script,$(THREADS),scripts/failing_paths.tcl) \
	    > $(GRADE_BASELINE)/$${mode}_$$corner.log 2>&1 || { tail -3 $(GRADE_BASELINE)/$${mode}_$$corner.log; exit 1; }; \
	  sed -n '1p;/endpoints under/,/^$$/p' $(GRADE_BASELINE)/$${mode}_$$corner.txt; \
	done; done
