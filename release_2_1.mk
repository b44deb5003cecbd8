# RELEASE 2.1: A METAL-ONLY ECO ON RELEASE 2.0'S ROUTED LAYOUT
# The patches in eco/release_2_1 are applied to a copy of the grade's sources, which is
# synthesized on its own for the sign-off's netlist. The gate-level patch (patch.v) is joined
# to release 2.0's routed database through its spare cells, in build/grade_eco.
R21 := eco/release_2_1
R21_BUILD := $(BUILD)/grade_eco
R21_SRC := $(R21_BUILD)/src
R21_PNR := $(R21_BUILD)/pnr
R21_STAMPS := $(R21_BUILD)/stamps
R21_PATCHES := $(sort $(wildcard $(R21)/*.patch))
R21_RTL_FILES = $(addprefix $(R21_SRC)/,$(RTL_FILES))
R21_CONFIG := signoff/chipkill_slice_8800_eco.toml
R21_LAYOUT := $(R21_PNR)/7_eco
R21_VARS = BUILD=$(R21_BUILD) RTL_FILES="$(R21_RTL_FILES)" SPEED_GRADE=$(GRADE)
R21_MAPPED := $(R21)/patch.v

# Only M1 to M4 and their vias may change.
R21_TOP_LAYER := M4
R21_HELD_FROM := V4

.PHONY: grade_eco_sources grade_eco_synth grade_eco grade_eco_checks grade_eco_signoff_run \
  grade_eco_signoff_function grade_eco_handoff grade_eco_picture

# PATCHED COPY
grade_eco_sources: $(R21_SRC)/applied

$(R21_STAMPS)/sources.sha: $(GRADE_SRC)/applied FORCE
	@scripts/stamp.sh $@ $(GRADE_SRC)/applied $(addprefix $(GRADE_SRC)/,$(RTL_FILES)) \
	  $(sort $(wildcard $(GRADE_SRC)/tb/* $(GRADE_SRC)/model/*)) $(R21_PATCHES)

$(R21_SRC)/applied: $(R21_STAMPS)/sources.sha
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -s -d $(R21_SRC) -p1 < $$patch || exit 1; done
	@{ cat $(GRADE_SRC)/applied; ls $(R21_PATCHES); } > $@

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's netlist, with which the equivalence check compares the patched layout
grade_eco_synth: $(R21_SRC)/applied
	@$(MAKE) --no-print-directory synth $(R21_VARS)

# ECO STAGE
# Three sessions and a splice: the netlist on release 2.0's database, the changed nets routed
# in a scratch session from its DEF, the routed nets spliced into that DEF, and the result read
# and checked whole. The scan chains stay as release 2.0 has them.
grade_eco: $(R21_LAYOUT)_modes.txt $(R21_LAYOUT).gds $(R21_LAYOUT)_paths_eco.txt

# The hand-off calls this rule with SPEED_GRADE given and make grade_eco without it, so the
# stamp takes the grade from GRADE alone, or the hand-off would run the stages again.
$(R21_STAMPS)/eco.sha: $(GRADE_LAYOUT).odb FORCE
	@scripts/stamp.sh $@ $(R21_MAPPED) $(R21)/taps.tcl $(GRADE_LAYOUT).odb $(GRADE_PNR)/scan_chains.txt \
	  flow/spare_eco.tcl flow/spare_eco_route.tcl flow/spare_eco_final.tcl scripts/splice_routes.py \
	  $(filter-out SPEED_GRADE=%,$(AFTER_TREE)) SPEED_GRADE=$(GRADE) R21_TOP_LAYER=$(R21_TOP_LAYER) \
	  R21_HELD_FROM=$(R21_HELD_FROM)

r21_session = BUILD=$(R21_BUILD) SPEED_GRADE=$(GRADE) $(1) $(call pnr_run,$(R21_PNR)/$(2).log,flow/$(2).tcl) \
	  || { grep -h '^FLOW CHECK\|ERROR\|^Error' $(R21_PNR)/$(2).log; exit 1; }

$(R21_LAYOUT).odb: $(R21_STAMPS)/eco.sha
	@mkdir -p $(R21_PNR)
	cp $(GRADE_PNR)/scan_chains.txt $(R21_PNR)/scan_chains.txt
	$(call r21_session,START_DB=$(GRADE_LAYOUT).odb PATCH=$(R21_MAPPED) TAPS=$(R21)/taps.tcl \
	  HELD_FROM=$(R21_HELD_FROM),spare_eco)
	@grep '^eco:' $(R21_PNR)/spare_eco.log
	$(call r21_session,ECO_TOP_LAYER=$(R21_TOP_LAYER),spare_eco_route)
	@grep '^eco route:' $(R21_PNR)/spare_eco_route.log
	python3 scripts/splice_routes.py $(R21_PNR)/7_eco_edit.def $(R21_PNR)/7_eco_route.def $(R21_PNR)/7_eco_nets.txt \
	  $(R21_TOP_LAYER) $(R21_LAYOUT).def
	$(call r21_session,,spare_eco_final)
	@cat $(R21_PNR)/7_eco_spares.txt $(R21_PNR)/7_eco_timing.txt

$(R21_LAYOUT).def $(R21_LAYOUT).v $(R21_LAYOUT).spef: $(R21_LAYOUT).odb
	@test -f $@

$(R21_STAMPS)/gds.sha: $(R21_LAYOUT).def FORCE
	@scripts/stamp.sh $@ $(R21_LAYOUT).def $(MACRO_DIR)/ram_1w1r_128x64.lef flow/stream_gds.py \
	  PLATFORM_DIR=$(PLATFORM_DIR)

$(R21_LAYOUT).gds: $(R21_STAMPS)/gds.sha
	@$(call stream_gds,$(R21_LAYOUT).def,$@)

# Every mode at SS, TT and FF, one session each, as for the other layouts
$(R21_LAYOUT)_modes.txt: $(R21_LAYOUT).odb
	@$(MAKE) --no-print-directory BUILD=$(R21_BUILD) SPEED_GRADE=$(GRADE) $@

# The paths through the spare cells that the ECO uses, in every mode and corner
$(R21_STAMPS)/paths.sha: $(R21_LAYOUT).odb FORCE
	@scripts/stamp.sh $@ $(R21_LAYOUT).odb $(R21_LAYOUT).spef $(R21_PNR)/7_eco_spares.txt scripts/eco_paths.tcl \
	  scripts/check_common.tcl $(SDC_MODES) $(SDC_INCLUDES) $(CORNER_VIEWS) SPEED_GRADE=$(GRADE)

$(R21_LAYOUT)_paths_eco.txt: $(R21_STAMPS)/paths.sha
	@cells="$$(awk '$$1 == "used" {print $$3}' $(R21_PNR)/7_eco_spares.txt | tr '\n' ' ')"; \
	test -n "$$cells" || { echo "no spare cell used in $(R21_PNR)/7_eco_spares.txt"; exit 1; }; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner DB=$(R21_LAYOUT).odb SPEF=$(R21_LAYOUT).spef CELLS="$$cells" REGISTERS= \
	    SPEED_GRADE=$(GRADE) $(call pnr_script,$(THREADS),scripts/eco_paths.tcl) > $@.log 2>&1 \
	    || { grep FAIL $@.log; exit 1; }; \
	  grep -E '^(func|shift|capture) ' $@.log; \
	done; done > $@
	@cat $@

# BEFORE AND AFTER
# Slack at the endpoints of the changed logic and at the scan inputs on the tapped register
# outputs, in release 2.0 and in the ECO, in every mode and corner, for the run record
R21_ENDPOINTS := u_ahb_registers.ahb_hresp$$_DFFE_PP_/D u_ahb_registers.snapshot_req$$_DFFE_PP_/D \
  u_ahb_registers.snapshot_cmd[0]$$_DFFE_PP_/D u_ahb_registers.snapshot_cmd[1]$$_DFFE_PP_/D \
  u_ahb_registers.ahb_hrdata[0]$$_DFFE_PP_/D u_ahb_registers.ahb_hrdata[1]$$_DFFE_PP_/D \
  u_ahb_registers.word_q[7]$$_DFFE_PP_/SI u_ahb_registers.snapshot_req$$_DFFE_PP_/SI \
  u_ahb_registers.ahb_hrdata[4]$$_DFFE_PP_/SI

.PHONY: grade_eco_compare
grade_eco_compare: grade_eco
	@for layout in $(GRADE_LAYOUT) $(R21_LAYOUT); do for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner DB=$$layout.odb SPEF=$$layout.spef ENDPOINTS='$(R21_ENDPOINTS)' SPEED_GRADE=$(GRADE) \
	    $(call pnr_script,$(THREADS),scripts/eco_paths.tcl) > $(R21_PNR)/compare.log 2>&1 \
	    || { grep FAIL $(R21_PNR)/compare.log; exit 1; }; \
	  grep -E '^(func|shift|capture) ' $(R21_PNR)/compare.log | sed "s|^|$$(basename $$layout) |"; \
	done; done; done > $(R21_PNR)/7_eco_compare.txt
	@python3 scripts/slack_compare.py $(R21_PNR)/7_eco_compare.txt --columns 6_final=2.0 7_eco=2.1

# CHECKS AND SIGN-OFF
grade_eco_checks: grade_eco grade_eco_sources
	$(MAKE) checks $(R21_VARS) DB=$(R21_LAYOUT).odb TB_DIR=$(R21_SRC)/tb

grade_eco_signoff_run: grade_eco grade_eco_synth views_rebuilt grade_eco_picture
	$(SIGNOFF) run $(R21_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice_8800-eco

# The lock, design and bench checks of release 2.1's configuration, for CI
grade_eco_signoff_function: grade_eco_sources
	$(SIGNOFF) run $(R21_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_eco_function

# PICTURE
# The ECO's corner of the layout, with its rerouted nets and the spare cells that it used,
# since the whole layout is drawn as release 2.0's
grade_eco_picture: grade_eco
	QT_QPA_PLATFORM=offscreen DEF=$(R21_LAYOUT).def NETS=$(R21_PNR)/7_eco_nets.txt IMAGE=doc/layout_8800_eco.png \
	  RESOLUTION=0.05 $(OPENROAD) -gui -exit -no_init -no_splash flow/draw_eco.tcl > $(R21_PNR)/doc_picture.log 2>&1

# HAND-OFF
grade_eco_handoff:
	$(MAKE) handoff SPEED_GRADE=$(GRADE) LAYOUT=$(R21_LAYOUT) HANDOFF_DIR=$(BUILD)/handoff_8800_eco \
	  HANDOFF_WORK=$(BUILD)/handoff_8800_eco_work SIGNOFF_REPORT=$(SIGNOFF_OUT)/chipkill_slice_8800-eco/report.json
