SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/chipkill_slice.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci equiv_placed grade_equiv_placed tools_present signoff_function signoff_early signoff signoff_run views_rebuilt doc_picture handoff

# CONTINUOUS INTEGRATION
# The function checks (coverage since RTL freeze), the lock, design and bench checks of the
# ECO configuration on the patched copy, of the DDR5-8800 grade on its copy and of releases 2.1
# and 2.2 on theirs, the benches outside the sign-off with release 2.2's lockstep against
# release 2.1 and its gate bench, the flow through placement with its own checks, the early
# sign-off of the placed layout and equivalence of the placed netlist, for release 1.0, for the
# grade, for releases 2.2, 3.0, 3.1 and 4.0 and for release 3.1's mended layout. The bench of
# releases 3.0 and 3.1 is release 2.2's and runs once, and their floorplan checks are seen to
# reject release 2.2's placement. Release 4.0's bench and the mended copy's are their own, and
# run with their mutants and power-gate benches, and the mended bench's new tests are seen to
# fail on release 2.2's RTL, and its snapshot test on a copy with the counter handshake's fault.
# The patched copies and release 2.2's placement, which several steps share, are made first.
# The steps then run in four lanes side by side, each lane in order and with build folders of
# its own, and each lane's output is shown when all have ended. Every step runs even after a
# failure, and the count is taken from their exit codes.
CI_FIRST := tools_present eco_sources grade_sources grade_eco_sources lp_sources mended_sources deep_sources lp_place
CI_LANE_1 := signoff_function place check_floorplan test signoff_early equiv_placed mended_place mended_signoff_early \
  mended_equiv_placed
CI_LANE_2 := eco_signoff_function grade_signoff_function grade_eco_signoff_function lp_signoff_function bench_extra \
  mended_signoff_function mended_bench_power_gates test_reset_repair_bench test_snapshot_reset_bench
CI_LANE_3 := deep_signoff_function deep_bench_power_gates test_deep_bench_power_gates deep_place test_deep_floorplan \
  deep_signoff_early deep_equiv_placed
CI_LANE_4 := lp_lockstep test_lp_lockstep test_bench_lockstep bench_power_gates bench_power_gates_cells \
  test_bench_power_gates grade_place grade_signoff_early grade_equiv_placed lp_signoff_early lp_equiv_placed \
  compact_signoff_function compact_place test_compact_floorplan compact_signoff_early compact_equiv_placed \
  area_signoff_function area_place test_area_floorplan area_signoff_early area_equiv_placed
CI_LANES := 1 2 3 4
CI_DIR := $(BUILD)/ci

# Runs the steps $(1) in order and writes a line "ci-result pass STEP" or "ci-result fail STEP"
# for each to $(2), and the steps' output to $(2).log.
ci_steps = for step in $(1); do \
  if $(MAKE) $$step; then echo "ci-result pass $$step"; else echo "ci-result fail $$step"; fi; \
  done > $(2).tmp 2>&1; grep '^ci-result ' $(2).tmp > $(2); grep -v '^ci-result ' $(2).tmp > $(2).log; rm $(2).tmp

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(call ci_steps,$(CI_FIRST),$(CI_DIR)/first); cat $(CI_DIR)/first.log
	@$(foreach lane,$(CI_LANES),($(call ci_steps,$(CI_LANE_$(lane)),$(CI_DIR)/lane$(lane))) &) wait
	@for lane in $(CI_LANES); do echo "ci: lane $$lane"; cat $(CI_DIR)/lane$$lane.log; done
	@cat $(CI_DIR)/first $(foreach lane,$(CI_LANES),$(CI_DIR)/lane$(lane)) > $(CI_DIR)/results
	@grep '^ci-result fail ' $(CI_DIR)/results | sed 's/^ci-result fail /ci: step /; s/$$/ failed/' || true
	@echo "ci: $$(grep -c '^ci-result pass ' $(CI_DIR)/results) passed, $$(grep -c '^ci-result fail ' $(CI_DIR)/results) failed"
	@test $$(grep -c '^ci-result pass ' $(CI_DIR)/results) -eq $(words $(CI_FIRST) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane))))

equiv_placed: place
	$(MAKE) equiv DB=$(PNR_DIR)/3_place.odb

grade_equiv_placed: grade_place
	$(MAKE) equiv $(GRADE_VARS) DB=$(GRADE_PNR)/3_place.odb

tools_present:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(SIGNOFF) $(OPENROAD) $(KLAYOUT); do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

signoff_function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff_early: $(PNR_DIR)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# Release 1.0's layout, the project's own checks on its routed database and its sign-off;
# then the ECO of release 1.1 on that database, the same checks on the ECO database and the
# ECO's sign-off; then the DDR5-8800 grade's layout, its checks and its sign-off; then release
# 2.1's metal-only ECO on the grade's routed database, its checks and its sign-off; then release
# 2.2's layout, its checks and its sign-off; then release 3.0's and release 3.1's layouts, each
# with its checks, the test of its utilization window and its sign-off; then release 4.0's first
# full pass, its checks and its sign-off, which is not a release. The hand-offs of
# releases 1.1, 2.0, 2.1, 2.2, 3.0 and 3.1 follow, since their timing checks compare with the
# sign-off's figures. Release 3.1's mended layout, its sign-off, its hand-off and its checks come
# last: its routed utilization is over its window, whose top is the cell-area goal, so its checks
# stop the target there, after every other result is built. A failed step stops the target.
signoff: route gds
	$(MAKE) checks DB=$(PNR_DIR)/6_final.odb
	$(MAKE) signoff_run
	$(MAKE) eco
	$(MAKE) eco_checks
	$(MAKE) eco_signoff_run
	$(MAKE) grade
	$(MAKE) grade_checks
	$(MAKE) grade_signoff_run
	$(MAKE) grade_eco
	$(MAKE) grade_eco_checks
	$(MAKE) grade_eco_signoff_run
	$(MAKE) lp
	$(MAKE) lp_checks
	$(MAKE) lp_signoff_run
	$(MAKE) compact
	$(MAKE) compact_checks
	$(MAKE) test_compact_utilization
	$(MAKE) compact_signoff_run
	$(MAKE) area
	$(MAKE) area_checks
	$(MAKE) test_area_utilization
	$(MAKE) area_signoff_run
	$(MAKE) deep
	$(MAKE) deep_checks
	$(MAKE) deep_signoff_run
	$(MAKE) handoff
	$(MAKE) grade_handoff
	$(MAKE) grade_eco_handoff
	$(MAKE) lp_handoff
	$(MAKE) compact_handoff
	$(MAKE) area_handoff
	$(MAKE) mended
	$(MAKE) mended_signoff_run
	$(MAKE) mended_handoff
	$(MAKE) mended_checks

SIGNOFF_FLAGS ?=
signoff_run: views_rebuilt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/chipkill_slice

# PICTURE
# The small picture of release 1.1's routed layout in the release notes, without the wiring: cells,
# macros, pins and the keep-out. The GUI, offscreen, highlights the cells and outlines the
# keep-out. The placement density goes with the run record, in the layout folder.
doc_picture: $(ECO_PNR)/7_eco.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=doc/layout.png DENSITY_IMAGE=$(ECO_PNR)/7_eco_density.png \
	  RESOLUTION=0.3 $(OPENROAD) -gui -exit -no_init -no_splash flow/draw.tcl > $(ECO_PNR)/doc_picture.log 2>&1

# HAND-OFF VIEWS
# GDS, netlist, parasitics, the abstract and a timing view for each corner, and one
# standalone SDC per mode written from the routed database (flow/handoff_sdc.tcl), in
# build/handoff. Then the checks of the hand-off: each SDC is scanned for anything that needs
# this machine or the project, read back against its sources, and timed in a fresh timing
# session with the hand-off files alone beside the sign-off's figures (timing_check.txt); and
# the hold-buffer report (hold_buffers.txt). Work files go to build/handoff_work.
LAYOUT ?= $(ECO_PNR)/7_eco
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
LAYOUT_FILES = DB=$(LAYOUT).odb SPEF=$(LAYOUT).spef
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/chipkill_slice-eco/report.json
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
sta_run = $(call pnr_script,1,$(2)) > $(1) 2>&1
# Runs a step of a hand-off script once per mode (or mode and corner), and shows the FAIL lines
# of the logs of any that fail.
handoff_steps = status=0; for mode in $(HANDOFF_MODES); do for corner in $(2); do \
  log=$(HANDOFF_WORK)/$(1)_$${mode}_$$corner.log; \
  MODE=$$mode CORNER=$$corner $(3) > $$log 2>&1 || { grep -h '^FAIL\|^Error' $$log; status=1; }; \
  done; done; test $$status -eq 0

handoff: $(LAYOUT).gds
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	for corner in SS TT FF; do \
	  CORNER=$$corner LAYOUT=$(LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call pnr_run,$(HANDOFF_DIR)/views_$$corner.log,flow/handoff.tcl) || exit 1; \
	done
	cp $(LAYOUT).gds $(HANDOFF_DIR)/chipkill_slice.gds
	cp $(LAYOUT).v $(HANDOFF_DIR)/chipkill_slice.v
	cp $(LAYOUT).spef $(HANDOFF_DIR)/chipkill_slice.spef
	rm -f $(HANDOFF_DIR)/common.tcl $(HANDOFF_DIR)/test_ports.tcl
	@$(call handoff_steps,measure,$(HANDOFF_CORNERS),STEP=measure $(LAYOUT_FILES) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(call pnr_script,$(THREADS),flow/handoff_sdc.tcl))
	@$(call handoff_steps,write,all,STEP=write $(LAYOUT_FILES) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call pnr_script,$(THREADS),flow/handoff_sdc.tcl))
	@$(call handoff_steps,readback,all,STEP=readback $(LAYOUT_FILES) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call pnr_script,$(THREADS),flow/handoff_sdc.tcl))
	@grep -h '^pass' $(HANDOFF_WORK)/readback_*_all.log
	SDC_FILES="$(HANDOFF_SDCS)" $(call pnr_script,1,flow/handoff_scan.tcl)
	@# The nine fresh sessions run side by side, one thread each.
	@pids=; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  STEP=time MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(call sta_run,$(HANDOFF_WORK)/time_$${mode}_$$corner.log,flow/handoff_check.tcl) & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^mode\|^FAIL\|^Error' $(HANDOFF_WORK)/time_*.log; test $$status -eq 0
	STEP=table HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  DEF=$(LAYOUT).def $(call pnr_script,1,flow/handoff_check.tcl)
	@$(call handoff_steps,hold,TT,STEP=mode $(LAYOUT_FILES) \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(call pnr_script,$(THREADS),scripts/hold_buffer_report.tcl))
	STEP=report DB=$(LAYOUT).odb HANDOFF_WORK=$(HANDOFF_WORK) OUTPUT=$(HANDOFF_DIR)/hold_buffers.txt \
	  $(call pnr_script,$(THREADS),scripts/hold_buffer_report.tcl) > $(HANDOFF_WORK)/hold_report.log 2>&1 || \
	  { grep '^FAIL\|undecided' $(HANDOFF_WORK)/hold_report.log; exit 1; }
	@grep '^pass\|^hold' $(HANDOFF_WORK)/hold_report.log
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner $(LAYOUT_FILES) \
	    $(call pnr_script,$(THREADS),scripts/clock_report.tcl) > $(HANDOFF_WORK)/clocks_$$corner.log 2>&1 \
	    || { grep '^FAIL\|^Error' $(HANDOFF_WORK)/clocks_$$corner.log; exit 1; }; \
	done
	{ grep -h -m1 '^corner ' $(HANDOFF_WORK)/clocks_SS.log; \
	  for corner in $(HANDOFF_CORNERS); do grep -h "^$$corner " $(HANDOFF_WORK)/clocks_$$corner.log; done; } \
	  > $(HANDOFF_DIR)/clock_latency.txt
	@cat $(HANDOFF_DIR)/clock_latency.txt
	@ls $(HANDOFF_DIR)

# TESTS OF THE HAND-OFF CHECKS
# Each check of make handoff must reject one bad input; they run on the files of make handoff.
HANDOFF_TEST := $(HANDOFF_WORK)/tests
.PHONY: test_handoff test_handoff_scan test_handoff_sdc test_handoff_check test_handoff_hold_buffers

test_handoff: test_handoff_scan test_handoff_sdc test_handoff_check test_handoff_hold_buffers

# A standalone SDC that still sources the sign-off's helper, and one that still reads a variable.
test_handoff_scan:
	@mkdir -p $(HANDOFF_TEST)
	{ cat $(HANDOFF_DIR)/func.sdc; echo "source /opt/signoff/sdc.tcl"; } > $(HANDOFF_TEST)/sourcing.sdc
	$(EXPECT_FAILURE) "a standalone SDC with a source line" "source command" \
	  env SDC_FILES=$(HANDOFF_TEST)/sourcing.sdc $(call pnr_script,1,flow/handoff_scan.tcl)
	sed '0,/-max 400/s//-max $$link_budget/' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_TEST)/variable.sdc
	$(EXPECT_FAILURE) "a standalone SDC with a Tcl variable" "no such variable" \
	  env SDC_FILES=$(HANDOFF_TEST)/variable.sdc $(call pnr_script,1,flow/handoff_scan.tcl)

# The writer refuses a mode SDC that sources a file of this machine other than the sign-off's
# helper, and the read-back check refuses a standalone SDC that lost its crossing exceptions.
test_handoff_sdc:
	@mkdir -p $(HANDOFF_TEST)/sdc
	$(EXPECT_FAILURE) "a mode SDC that sources a file of this machine" "outside the repository" \
	  env STEP=write MODE=func MODE_SDC=tests/cases/handoff_machine_source.sdc HANDOFF_DIR=$(HANDOFF_TEST)/sdc \
	  HANDOFF_WORK=$(HANDOFF_WORK) $(call pnr_script,$(THREADS),flow/handoff_sdc.tcl)
	grep -v '^set_false_path -hold -from \[get_clocks' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_TEST)/sdc/func.sdc
	$(EXPECT_FAILURE) "a standalone SDC without its crossing exceptions" "does not give the constraints" \
	  env STEP=readback MODE=func HANDOFF_DIR=$(HANDOFF_TEST)/sdc HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call pnr_script,$(THREADS),flow/handoff_sdc.tcl)

# The fresh session refuses a reference pin that the netlist lacks, and the table refuses a
# difference from the sign-off with no reason: func at SS timed with ideal clocks.
test_handoff_check:
	@mkdir -p $(HANDOFF_TEST)/check/work
	ln -sf $(abspath $(HANDOFF_DIR))/chipkill_slice.v $(abspath $(HANDOFF_DIR))/chipkill_slice.spef \
	  $(HANDOFF_TEST)/check/
	sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_no_such_register\/CLK}]/' \
	  $(HANDOFF_DIR)/func.sdc > $(HANDOFF_TEST)/check/func.sdc
	$(EXPECT_FAILURE) "a reference pin that the netlist lacks" "match nothing in the hand-off netlist" \
	  env STEP=time MODE=func CORNER=SS HANDOFF_DIR=$(HANDOFF_TEST)/check HANDOFF_WORK=$(HANDOFF_TEST)/check/work \
	  $(call pnr_script,1,flow/handoff_check.tcl)
	cp $(HANDOFF_WORK)/time_*.txt $(HANDOFF_WORK)/ends_*.tsv $(HANDOFF_TEST)/check/work/
	grep -v '^set_propagated_clock' $(HANDOFF_DIR)/func.sdc > $(HANDOFF_TEST)/check/func.sdc
	STEP=time MODE=func CORNER=SS HANDOFF_DIR=$(HANDOFF_TEST)/check HANDOFF_WORK=$(HANDOFF_TEST)/check/work \
	  $(call pnr_script,1,flow/handoff_check.tcl) | grep '^mode'
	$(EXPECT_FAILURE) "func timed with ideal clocks" "no reason found" \
	  env STEP=table HANDOFF_DIR=$(HANDOFF_TEST)/check HANDOFF_WORK=$(HANDOFF_TEST)/check/work \
	  SIGNOFF_REPORT=$(SIGNOFF_REPORT) DEF=$(LAYOUT).def $(call pnr_script,1,flow/handoff_check.tcl)

# A copy of the database made by a test case, the three mode runs on it, and the report,
# which must fail with the message given.
hold_report_test = DB=$(LAYOUT).odb OUTPUT=$(HANDOFF_TEST)/$(1).odb \
	  $(call pnr_script,$(THREADS),tests/cases/$(2)) > /dev/null && \
	for mode in $(HANDOFF_MODES); do STEP=mode MODE=$$mode DB=$(HANDOFF_TEST)/$(1).odb SPEF= \
	  HANDOFF_WORK=$(HANDOFF_TEST)/$(1) $(call pnr_script,$(THREADS),scripts/hold_buffer_report.tcl) \
	  | grep '^mode' || exit 1; done && \
	$(EXPECT_FAILURE) $(3) $(4) \
	  env STEP=report DB=$(HANDOFF_TEST)/$(1).odb HANDOFF_WORK=$(HANDOFF_TEST)/$(1) \
	  OUTPUT=$(HANDOFF_TEST)/$(1)/hold_buffers.txt $(call pnr_script,$(THREADS),scripts/hold_buffer_report.tcl)

# A copy of the database with every standard cell renamed as hold repair names its buffers,
# and one with only the clock root buffer so renamed, which no class fits.
test_handoff_hold_buffers:
	@mkdir -p $(HANDOFF_TEST)/all_hold $(HANDOFF_TEST)/clock_hold
	$(call hold_report_test,all_hold,rename_cells_hold.tcl,"a database of hold buffers only","the limit is under")
	$(call hold_report_test,clock_hold,rename_clock_buffer_hold.tcl,"a clock buffer named as a hold buffer","fit no class")