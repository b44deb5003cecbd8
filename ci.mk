SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/chipkill_slice.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci equiv_placed tools_present signoff_function signoff_early signoff signoff_run views_rebuilt doc_picture handoff

# CONTINUOUS INTEGRATION
# The function checks (coverage since RTL freeze), the flow through placement with its own
# checks, the early sign-off of the placed layout and equivalence of the placed netlist.
# Every step runs even after a failure, and the count is taken from their exit codes.
CI_STEPS := tools_present signoff_function place check_floorplan test signoff_early equiv_placed

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

equiv_placed: place
	$(MAKE) equiv DB=$(PNR_DIR)/3_place.odb

tools_present:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(SIGNOFF) $(OPENROAD) $(KLAYOUT); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

signoff_function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff_early: $(PNR_DIR)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# The whole layout, the project's own checks on the routed database, then the sign-off
# command. make -k runs them all even where one fails.
signoff: route gds
	$(MAKE) checks DB=$(PNR_DIR)/6_final.odb
	$(MAKE) signoff_run

signoff_run: views_rebuilt doc_picture handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/chipkill_slice

# PICTURE
# The small picture of the routed layout in the README, without the wiring: cells, macros,
# pins and the keep-out. The GUI, offscreen, highlights the cells and outlines the keep-out.
# The placement density goes with the run record, in the layout folder.
doc_picture: $(PNR_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=doc/layout.png DENSITY_IMAGE=$(PNR_DIR)/6_final_density.png \
	  RESOLUTION=0.3 $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(PNR_DIR)/doc_picture.log 2>&1

# HAND-OFF VIEWS
# GDS, netlist, parasitics, the three mode constraints, the abstract and a timing view for
# each corner, in build/handoff.
HANDOFF_DIR := $(BUILD)/handoff

handoff: $(PNR_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	for corner in SS TT FF; do \
	  CORNER=$$corner $(call pnr_run,$(HANDOFF_DIR)/views_$$corner.log,flow/handoff.tcl) || exit 1; \
	done
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/chipkill_slice.gds
	cp $(PNR_DIR)/6_final.v $(HANDOFF_DIR)/chipkill_slice.v
	cp $(PNR_DIR)/6_final.spef $(HANDOFF_DIR)/chipkill_slice.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/common.tcl \
	  constraints/test_ports.tcl $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
