# RELEASE 4.0: DEEP-QUEUE DERIVATIVE OF RELEASE 2.2
# The patches in eco/release_4_0 (RTL, testbench and model) are applied to a copy of release
# 2.2's sources, and the copy is laid out in build/deep from its own netlist, on the 256x64
# memories, in an outline of its own from flow/settings_deep.tcl.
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

$(DEEP_STAMPS)/sources.sha: $(LP_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(LP_SRC)/applied $(addprefix $(LP_SRC)/,$(RTL_FILES)) \
	  $(sort $(wildcard $(LP_SRC)/tb/* $(LP_SRC)/model/*)) $(DEEP_PATCHES)

$(DEEP_SRC)/applied: $(DEEP_STAMPS)/sources.sha
	rm -rf $(DEEP_SRC)
	mkdir -p $(DEEP_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(DEEP_SRC)/
	for patch in $(DEEP_PATCHES); do patch -s -d $(DEEP_SRC) -p1 < $$patch || exit 1; done
	@{ cat $(LP_SRC)/applied; ls $(DEEP_PATCHES); } > $@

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
	QT_QPA_PLATFORM=offscreen DEF=$(DEEP_LAYOUT).def IMAGE=doc/layout_8800_deep.png \
	  DENSITY_IMAGE=$(DEEP_PNR)/6_final_density.png RESOLUTION=0.3 \
	  $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(DEEP_PNR)/doc_picture.log 2>&1
