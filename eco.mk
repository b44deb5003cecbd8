# RELEASE 1.1: THE AHB-LITE ERROR RESPONSE AS AN ECO
# Release 1.0's RTL, tests and scripts stay as they are. The patches in eco/ are applied to
# a copy of rtl/, tb/ and model/ in build/eco/src, which is synthesized on its own, and the
# ECO script edits release 1.0's routed database into build/eco/pnr.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PNR := $(ECO_BUILD)/pnr
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/chipkill_slice.v
ECO_CONFIG := signoff/chipkill_slice_eco.toml

.PHONY: eco_sources eco_synth eco

# PATCHED COPY
eco_sources: $(ECO_SRC)/applied

$(ECO_STAMPS)/sources.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(sort $(wildcard tb/*)) $(sort $(wildcard model/*)) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@ls $(ECO_PATCHES) > $@

# SYNTHESIS OF THE PATCHED RTL
eco_synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# CONE OF THE PATCH
# The gates that feed the patch's new registers and the outputs that a tie cell drove before,
# from the patched netlist, with the registers and ports of the released design at their
# boundary.
$(ECO_STAMPS)/cone.sha: $(NETLIST) $(ECO_NETLIST) FORCE
	@scripts/stamp.sh $@ $(NETLIST) $(ECO_NETLIST) scripts/eco_cone.py $(CELL_LEFS) $(MACRO_VIEWS)

$(ECO_PNR)/cone.txt: $(ECO_STAMPS)/cone.sha
	@mkdir -p $(ECO_PNR)
	python3 scripts/eco_cone.py $(NETLIST) $(ECO_NETLIST) $@ $(CELL_LEFS) $(MACRO_DIR)/ram_1w1r_128x64.lef

# ECO ON THE ROUTED DATABASE
# flow/eco.tcl starts from release 1.0's routed database and writes build/eco/pnr/7_eco.*.
eco: $(ECO_PNR)/7_eco_modes.txt $(ECO_PNR)/7_eco.gds $(ECO_PNR)/7_eco_paths_eco.txt

$(ECO_STAMPS)/eco.sha: $(ECO_PNR)/cone.txt $(PNR_DIR)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(ECO_PNR)/cone.txt $(PNR_DIR)/6_final.odb $(PNR_DIR)/scan_chains.txt flow/eco.tcl \
	  $(AFTER_TREE)

$(ECO_PNR)/7_eco.odb: $(ECO_STAMPS)/eco.sha
	BUILD=$(ECO_BUILD) START_DB=$(PNR_DIR)/6_final.odb START_CHAINS=$(PNR_DIR)/scan_chains.txt \
	  CONE=$(ECO_PNR)/cone.txt $(call pnr_run,$(ECO_PNR)/7_eco.log,flow/eco.tcl) \
	  || { grep -h '^FLOW CHECK\|ERROR' $(ECO_PNR)/7_eco.log; exit 1; }
	@grep '^eco:' $(ECO_PNR)/7_eco.log
	@cat $(ECO_PNR)/7_eco_timing.txt

$(ECO_PNR)/7_eco.def $(ECO_PNR)/7_eco.v $(ECO_PNR)/7_eco.spef: $(ECO_PNR)/7_eco.odb
	@test -f $@

$(ECO_STAMPS)/gds.sha: $(ECO_PNR)/7_eco.def FORCE
	@scripts/stamp.sh $@ $(ECO_PNR)/7_eco.def $(MACRO_DIR)/ram_1w1r_128x64.lef flow/stream_gds.py \
	  PLATFORM_DIR=$(PLATFORM_DIR)

$(ECO_PNR)/7_eco.gds: $(ECO_STAMPS)/gds.sha
	@$(call stream_gds,$(ECO_PNR)/7_eco.def,$@)

# Every mode at SS, TT and FF, one session each, as for the released layout
$(ECO_PNR)/7_eco_modes.txt: $(ECO_PNR)/7_eco.odb
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $@

# CHECKS AND SIGN-OFF OF THE ECO DATABASE
# The project's own checks, as on the released layout, with the patched RTL and testbenches,
# in build/eco/checks.
.PHONY: eco_checks eco_signoff_run eco_signoff_function
eco_checks: eco eco_sources
	$(MAKE) checks BUILD=$(ECO_BUILD) DB=$(ECO_PNR)/7_eco.odb RTL_FILES="$(ECO_RTL_FILES)" TB_DIR=$(ECO_SRC)/tb

eco_signoff_run: eco views_rebuilt doc_picture
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice-eco

# The lock, design and bench checks of the ECO configuration, for CI
eco_signoff_function: eco_sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_function

# The paths through the ECO's cells in every mode and corner, for the run record
ECO_REGISTERS := u_ahb_registers.ahb_hresp*

$(ECO_STAMPS)/paths.sha: $(ECO_PNR)/7_eco.odb FORCE
	@scripts/stamp.sh $@ $(ECO_PNR)/7_eco.odb $(ECO_PNR)/7_eco.spef scripts/eco_paths.tcl scripts/check_common.tcl \
	  $(SDC_MODES) $(SDC_INCLUDES) $(CORNER_VIEWS) ECO_REGISTERS='$(ECO_REGISTERS)'

$(ECO_PNR)/7_eco_paths_eco.txt: $(ECO_STAMPS)/paths.sha
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  MODE=$$mode CORNER=$$corner DB=$(ECO_PNR)/7_eco.odb SPEF=$(ECO_PNR)/7_eco.spef REGISTERS='$(ECO_REGISTERS)' \
	    $(call pnr_script,$(THREADS),scripts/eco_paths.tcl) > $@.log 2>&1 || { grep FAIL $@.log; exit 1; }; \
	  grep -E '^(func|shift|capture) ' $@.log; \
	done; done > $@
	@cat $@
