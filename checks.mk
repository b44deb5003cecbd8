include tools/verify.mk

# DATABASE AND FOLDERS
# Every check runs on one database, the latest stage in the layout folder unless DB names
# another, and keeps its files in build/checks.
CHECK_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
DB ?= $(lastword $(PNR_DIR)/3_place.odb $(sort $(wildcard $(PNR_DIR)/[456]_*.odb)))
CHECK_STAGE := $(basename $(notdir $(DB)))
CHECKS := $(BUILD)/checks
CHECK_DIR := $(CHECKS)/$(CHECK_STAGE)
CHECK_NETLIST := $(CHECK_DIR)/chipkill_slice.v
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_DIR ?= tb
MEASURE = DB=$(DB) SPEF=$(CHECK_DIR)/extracted.spef

.PHONY: checks scan_shift xcheck equiv check_hold check_hold_cells check_vt check_utilization \
  check_clock_tree check_floorplan_routed test_checks test_scan_shift test_xcheck test_equiv test_hold \
  test_hold_cells test_vt test_utilization test_clock_tree test_floorplan_routed

checks: scan_shift xcheck equiv check_hold check_hold_cells check_vt check_utilization check_clock_tree \
  check_floorplan_routed

# NETLIST OF THE DATABASE
$(CHECK_NETLIST): $(DB) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	DB=$(DB) NETLIST=$@ $(call pnr_script,$(CHECK_THREADS),scripts/write_netlist.tcl) \
	  > $(CHECK_DIR)/write_netlist.log 2>&1 || { tail $(CHECK_DIR)/write_netlist.log; exit 1; }

# SCAN SHIFT
$(CHECKS)/cells/cells.f: scripts/cell_models.sh
	FLOW_HOME=$(FLOW_HOME) sh scripts/cell_models.sh $(CHECKS)/cells

$(CHECK_DIR)/scan_lengths.txt: $(dir $(DB))scan_chains.txt $(CHECK_NETLIST) scripts/scan_lengths.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/scan_lengths.py $< $@ $(CHECK_NETLIST)

scan_shift: $(CHECK_NETLIST) $(CHECK_DIR)/scan_lengths.txt $(CHECKS)/cells/cells.f
	{ cat $(CHECKS)/cells/cells.f; echo $(MACRO_DIR)/$(MACRO_NAME).sv; echo $(CHECK_NETLIST); \
	  echo $(TB_DIR)/scan_shift_tb.sv; } > $(CHECK_DIR)/scan_shift.f
	$(call sim_gates,$(CHECK_DIR)/scan_shift.f,scan_shift_tb,1) +lengths=$(CHECK_DIR)/scan_lengths.txt

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# The RTL's clock gates instantiate a kit cell, which takes the kit's model.
XCHECK_SEEDS ?= 1 2 3
ICG_MODEL = $(firstword $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v))
xcheck_files = test -n "$(ICG_MODEL)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }; \
  mkdir -p $(dir $(2)) && printf '%s\n' $(ICG_MODEL) $(1) $(MACRO_DIR)/$(MACRO_NAME).sv $(TB_DIR)/xcheck_tb.sv > $(2)

xcheck:
	@$(call xcheck_files,$(RTL_FILES),$(CHECKS)/xcheck/xcheck.f)
	for seed in $(XCHECK_SEEDS); do \
	  $(call sim_rtl,$(CHECKS)/xcheck/xcheck.f,xcheck_tb,$$seed) || exit 1; \
	done

# EQUIVALENCE OF THE NETLIST AND THE RTL
# The scan outputs are taken off both sides, and scan_en is held low.
EQUIV_DIR := $(CHECKS)/equiv
EQUIV_NETLIST := $(EQUIV_DIR)/in/$(CHECK_STAGE).v

$(EQUIV_DIR)/in/stages/hints.lec: $(RTL_FILES) $(SDC_FUNC) $(SDC_INCLUDES) tools/synth.tcl \
  tools/equiv_synth.tcl tools/equiv.sh flow/settings.tcl
	THREADS=$(CHECK_THREADS) SYNTH_NETLIST=$(NETLIST) $(call equiv_run,stages $(EQUIV_DIR)/in)

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) tools/equiv.sh flow/settings.tcl
	$(call equiv_run,reference $(EQUIV_DIR)/in)

$(EQUIV_NETLIST): $(CHECK_NETLIST) scripts/remove_ports.py
	@mkdir -p $(dir $@)
	python3 scripts/remove_ports.py $< $@ scan_out

equiv: $(EQUIV_DIR)/in/stages/hints.lec $(EQUIV_DIR)/in/ref.v $(EQUIV_NETLIST)
	THREADS=$(CHECK_THREADS) $(call equiv_run,prove $(EQUIV_DIR) in/$(CHECK_STAGE).v $(CHECK_STAGE))

# MEASUREMENTS ON THE DATABASE
HOLD_MODES ?= func shift capture

check_hold:
	@mkdir -p $(CHECK_DIR)
	status=0; for mode in $(HOLD_MODES); do \
	  MODE=$$mode $(MEASURE) $(call pnr_script,$(CHECK_THREADS),scripts/check_hold.tcl) || status=1; \
	done; exit $$status

check_hold_cells:
	$(MEASURE) $(call pnr_script,$(CHECK_THREADS),scripts/check_hold_cells.tcl)

check_vt:
	$(MEASURE) $(call pnr_script,$(CHECK_THREADS),scripts/check_vt_share.tcl)

check_utilization:
	$(MEASURE) $(call pnr_script,$(CHECK_THREADS),scripts/check_utilization.tcl)

check_clock_tree:
	@mkdir -p $(CHECK_DIR)
	$(MEASURE) $(call pnr_script,$(CHECK_THREADS),scripts/check_clock_tree.tcl)

# The floorplan check on the routed database: besides the placement's checks, no signal wire
# or via on M1 to M5 in the thermal keep-out and no shape above M7. The whole log is kept.
floorplan_routed = env DB=$(1) CHAINS=$(dir $(DB))scan_chains.txt STAGE=route \
  $(call pnr_script,$(CHECK_THREADS),scripts/check_floorplan.tcl)

check_floorplan_routed:
	@mkdir -p $(CHECK_DIR)
	$(call floorplan_routed,$(DB)) > $(CHECK_DIR)/floorplan_routed.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|FIGURE)|^floorplan check' $(CHECK_DIR)/floorplan_routed.log; exit $$status

# TESTS OF THE CHECKS
# Each check must reject one bad input: a file in tests/cases, or a copy of a real input
# with the one-line corruption given at its test. A test passes when its check fails with
# the expected message.
TEST_DIR := $(CHECKS)/tests
EXPECT_FAILURE = sh scripts/expect_failure.sh

test_checks: test_scan_shift test_xcheck test_equiv test_hold test_hold_cells test_vt test_utilization \
  test_clock_tree test_floorplan_routed

# The netlist itself must pass first. Then the first scan flop that takes scan_en from a
# net gets a constant 0 instead.
test_scan_shift: scan_shift
	@mkdir -p $(TEST_DIR)
	sed "0,/\.SE(net[0-9]*)/s//.SE(1'b0)/" $(CHECK_NETLIST) > $(TEST_DIR)/scan_enable_cut.v
	{ cat $(CHECKS)/cells/cells.f; echo $(MACRO_DIR)/$(MACRO_NAME).sv; \
	  echo $(TEST_DIR)/scan_enable_cut.v; echo $(TB_DIR)/scan_shift_tb.sv; } > $(TEST_DIR)/scan_shift.f
	$(EXPECT_FAILURE) "a flop out of its chain" "scan shift failed on 1 of 16 chains" \
	  $(call sim_gates,$(TEST_DIR)/scan_shift.f,scan_shift_tb,1) +lengths=$(CHECK_DIR)/scan_lengths.txt

# The link egress loses the reset of its output valid.
test_xcheck:
	@mkdir -p $(TEST_DIR)/rtl
	sed "0,/lnk_out_valid <= 1'b0;/s//lnk_out_valid <= lnk_out_valid;/" rtl/link_egress.sv > $(TEST_DIR)/rtl/link_egress.sv
	@$(call xcheck_files,$(filter-out rtl/link_egress.sv,$(RTL_FILES)) $(TEST_DIR)/rtl/link_egress.sv,$(TEST_DIR)/xcheck.f)
	$(EXPECT_FAILURE) "an output valid without reset" "lnk_out_valid has 1 unknown" \
	  $(call sim_rtl,$(TEST_DIR)/xcheck.f,xcheck_tb,1)

# The netlist itself must pass first. Then its first AND gate becomes an OR gate.
test_equiv: equiv
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/one_gate_changed.v
	$(EXPECT_FAILURE) "a netlist with one gate changed" "is not equivalent to the RTL" \
	  env THREADS=$(CHECK_THREADS) $(call equiv_run,prove $(EQUIV_DIR) in/one_gate_changed.v one_gate_changed)

# Only the early input makes the worst slack 200 ps or more short.
test_hold:
	$(EXPECT_FAILURE) "an input that changes 300 ps before its clock" "FIGURE hold_slack_func_ps -[2-9][0-9]{2}\." \
	  env MODE=func EXTRA_SDC=tests/cases/early_input.sdc $(MEASURE) \
	  $(call pnr_script,$(CHECK_THREADS),scripts/check_hold.tcl)

# Every standard cell of a copy of the database is renamed as hold repair names its buffers.
test_hold_cells:
	@mkdir -p $(TEST_DIR)
	DB=$(DB) OUTPUT=$(TEST_DIR)/hold_named.odb $(call pnr_script,$(CHECK_THREADS),tests/cases/rename_cells_hold.tcl)
	$(EXPECT_FAILURE) "a database of hold buffers only" "the limit is under" \
	  env DB=$(TEST_DIR)/hold_named.odb $(call pnr_script,$(CHECK_THREADS),scripts/check_hold_cells.tcl)

# Every RVT cell of a copy of the database becomes its SLVT twin.
test_vt:
	@mkdir -p $(TEST_DIR)
	DB=$(DB) OUTPUT=$(TEST_DIR)/all_slvt.odb $(call pnr_script,$(CHECK_THREADS),tests/cases/swap_to_slvt.tcl)
	$(EXPECT_FAILURE) "a database of SLVT cells" "SLVT cells are" \
	  env DB=$(TEST_DIR)/all_slvt.odb $(call pnr_script,$(CHECK_THREADS),scripts/check_vt_share.tcl)

test_utilization:
	$(EXPECT_FAILURE) "a floorplan of the wrong aspect" "die aspect" \
	  env DB=tests/cases/bad_floorplan.def $(call pnr_script,$(CHECK_THREADS),scripts/check_utilization.tcl)

# The placed database has no tree yet, and a copy of the checked one gets the weakest
# buffers in its tree.
test_clock_tree:
	@mkdir -p $(TEST_DIR)
	$(EXPECT_FAILURE) "a database without a clock tree" "no clock tree yet" \
	  env DB=$(PNR_DIR)/3_place.odb $(call pnr_script,$(CHECK_THREADS),scripts/check_clock_tree.tcl)
	DB=$(DB) OUTPUT=$(TEST_DIR)/weak_tree.odb $(call pnr_script,$(CHECK_THREADS),tests/cases/weaken_clock_tree.tcl)
	$(EXPECT_FAILURE) "a clock tree of weak buffers" "insertion delay|skew" \
	  env DB=$(TEST_DIR)/weak_tree.odb SPEF=$(TEST_DIR)/weak_tree.spef \
	  $(call pnr_script,$(CHECK_THREADS),scripts/check_clock_tree.tcl)

# The routed database must pass first. Then a copy gets one M2 wire on a signal net straight
# through the keep-out, and another one M8 wire far from it.
test_floorplan_routed: check_floorplan_routed
	@mkdir -p $(TEST_DIR)
	DB=$(DB) WHERE=keepout OUTPUT=$(TEST_DIR)/wire_through_keepout.odb \
	  $(call pnr_script,$(CHECK_THREADS),tests/cases/draw_wire.tcl)
	$(EXPECT_FAILURE) "a wire through the keep-out" "keepout_signal_shapes [1-9]" \
	  $(call floorplan_routed,$(TEST_DIR)/wire_through_keepout.odb)
	DB=$(DB) WHERE=above OUTPUT=$(TEST_DIR)/shape_above_m7.odb \
	  $(call pnr_script,$(CHECK_THREADS),tests/cases/draw_wire.tcl)
	$(EXPECT_FAILURE) "a wire on M8" "shapes_above_M7 [1-9]" \
	  $(call floorplan_routed,$(TEST_DIR)/shape_above_m7.odb)

# BENCH RUNS OUTSIDE THE SIGN-OFF
# The main testbench at LANES = 4, the error-injection bench that flips stored write-queue
# bits, the reference model's own test, and every bench at the speed grade's clock periods, all
# in the simulator's four states.
BENCH_RUNS := workload devices poison writes reorder backpressure refused bad_slots reset_core \
  reset_link registers test_mode
BENCH_DIR := $(CHECKS)/bench
bench_files = mkdir -p $(BENCH_DIR) && printf '%s\n' +incdir+tb $(ICG_MODEL) $(RTL_FILES) \
  $(MACRO_DIR)/$(MACRO_NAME).sv model/chipkill_model_pkg.sv tb/chipkill_tb_pkg.sv \
  tb/chipkill_slice_tb.sv $(1) > $(2)

.PHONY: bench_lanes4 bench_inject model_test bench_extra bench_gates test_bench_gates
bench_extra: model_test bench_inject bench_lanes4 bench_gates test_bench_gates bench_speed_grade test_bench_periods

model_test:
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' model/chipkill_model_pkg.sv tb/chipkill_model_tb.sv > $(BENCH_DIR)/model.f
	$(call sim_rtl,$(BENCH_DIR)/model.f,chipkill_model_tb,1) | tail -3

bench_inject:
	@$(call bench_files,tb/chipkill_inject_tb.sv,$(BENCH_DIR)/inject.f)
	$(call sim_rtl,$(BENCH_DIR)/inject.f,chipkill_inject_tb,1) --timescale 1ns/1ps +test=parity +period_ns=1.0 \
	  > $(BENCH_DIR)/inject.log 2> $(BENCH_DIR)/inject.err; status=$$?; tail -3 $(BENCH_DIR)/inject.log; \
	  test $$status -eq 0 && test "$$(tail -1 $(BENCH_DIR)/inject.log)" = "BENCH PASS"

bench_lanes4:
	@$(call bench_files,,$(BENCH_DIR)/lanes4.f)
	@status=0; for run in $(BENCH_RUNS); do \
	  extra=; test $$run = reorder && extra=+link_period_ns=1.007; \
	  $(call sim_rtl,$(BENCH_DIR)/lanes4.f,chipkill_slice_tb,1) --timescale 1ns/1ps -D CHIPKILL_LANES=4 \
	    +test=$$run $$extra +period_ns=1.0 > $(BENCH_DIR)/lanes4_$$run.log 2> $(BENCH_DIR)/lanes4_$$run.err; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(BENCH_DIR)/lanes4_$$run.log)" = "BENCH PASS" ]; then \
	    echo "pass: LANES=4 $$run"; else echo "FAIL: LANES=4 $$run"; status=1; fi; \
	done; exit $$status

# Internal observation of the clock gates: a bench around the main one counts the edges of each
# gated clock, and the enables of each queue memory, where they must be quiet. Its runs are
# those of its entry in the sign-off's configuration.
GATE_RUNS := registers backpressure

bench_gates:
	@$(call bench_files,tb/chipkill_gate_tb.sv,$(BENCH_DIR)/gates.f)
	@status=0; for run in $(GATE_RUNS); do \
	  $(call sim_rtl,$(BENCH_DIR)/gates.f,chipkill_gate_tb,1) --timescale 1ns/1ps +test=$$run +period_ns=1.0 \
	    > $(BENCH_DIR)/gates_$$run.log 2> $(BENCH_DIR)/gates_$$run.err; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(BENCH_DIR)/gates_$$run.log)" = "BENCH PASS" ]; then \
	    echo "pass: gates $$run"; \
	  else grep -m 3 "internal observation" $(BENCH_DIR)/gates_$$run.log; \
	    echo "FAIL: gates $$run, $$(tail -1 $(BENCH_DIR)/gates_$$run.log)"; status=1; fi; \
	done; exit $$status

# THE BENCH AT OTHER CLOCK PERIODS
# Every run of the design's bench and of both extra benches with clk_core and clk_lnk at the
# periods given in ns, on release 1.0's RTL and on release 1.1's patched copy, for instance
# make bench_periods CORE_NS=0.909 LINK_NS=0.915. A run that sets its own link period gets
# LINK_NS instead. Each run must report the periods asked for, in whole picoseconds.
# bench_speed_grade runs every pair in PERIOD_PAIRS. The throughput figures are only reported,
# since the slower clock sets them where the periods differ.
CORE_NS ?= 1.0
LINK_NS ?= 1.0
PERIOD_PAIRS ?= 1.0/1.0 0.909/0.909 0.909/0.915 0.909/1.0 1.0/0.909
PERIOD_DIR = $(CHECKS)/periods/$(CORE_NS)_$(LINK_NS)
PERIOD_TB ?= tb
period_files = printf '%s\n' +incdir+$(2) $(ICG_MODEL) $(addprefix $(1)/,$(RTL_FILES)) \
  $(MACRO_DIR)/$(MACRO_NAME).sv $(1)/model/chipkill_model_pkg.sv $(2)/chipkill_tb_pkg.sv \
  $(2)/chipkill_slice_tb.sv $(3) > $(4)
bench_plusargs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)

.PHONY: bench_periods bench_speed_grade test_bench_periods
bench_periods: eco_sources
	@test -n "$(ICG_MODEL)" || { echo "FAIL: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(PERIOD_DIR) && mkdir -p $(PERIOD_DIR)
	@$(call period_files,.,$(PERIOD_TB),,$(PERIOD_DIR)/release_main.f)
	@$(call period_files,.,$(PERIOD_TB),$(PERIOD_TB)/chipkill_gate_tb.sv,$(PERIOD_DIR)/release_gates.f)
	@$(call period_files,.,$(PERIOD_TB),$(PERIOD_TB)/chipkill_inject_tb.sv,$(PERIOD_DIR)/release_inject.f)
	@$(call period_files,$(ECO_SRC),$(ECO_SRC)/tb,,$(PERIOD_DIR)/eco_main.f)
	@$(call period_files,$(ECO_SRC),$(ECO_SRC)/tb,$(ECO_SRC)/tb/chipkill_gate_tb.sv,$(PERIOD_DIR)/eco_gates.f)
	@$(call period_files,$(ECO_SRC),$(ECO_SRC)/tb,$(ECO_SRC)/tb/chipkill_inject_tb.sv,$(PERIOD_DIR)/eco_inject.f)
	@for config in release eco; do \
	  json=design.json; test $$config = eco && json=eco/design.json; \
	  $(call bench_plusargs,$$json) | sed "s/^/$$config main chipkill_slice_tb /"; \
	  for run in $(GATE_RUNS); do echo "$$config gates chipkill_gate_tb +test=$$run"; done; \
	  echo "$$config inject chipkill_inject_tb +test=parity"; \
	done > $(PERIOD_DIR)/runs.txt
	@core_ps=$$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' $(CORE_NS)); \
	link_ps=$$(python3 -c 'import sys; print(round(float(sys.argv[1]) * 1000))' $(LINK_NS)); \
	status=0; while read config bench top args; do \
	  args=$$(echo "$$args" | sed 's/ *+link_period_ns=[^ ]*//'); \
	  name=$${config}_$${bench}_$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(call sim_bench,$(PERIOD_DIR)/$${config}_$${bench}.f,$$top) $$args +period_ns=$(CORE_NS) \
	    +link_period_ns=$(LINK_NS) > $(PERIOD_DIR)/$$name.log 2> $(PERIOD_DIR)/$$name.err; \
	  result=$$?; \
	  if ! grep -q "core period $$core_ps ps .*, link period $$link_ps ps" $(PERIOD_DIR)/$$name.log; then \
	    reported=$$(grep -m 1 -o 'core period.*' $(PERIOD_DIR)/$$name.log); \
	    echo "FAIL: $$name at $(CORE_NS)/$(LINK_NS) ns: $$reported, $$core_ps and $$link_ps ps asked for"; status=1; \
	  elif [ $$result -eq 0 ] && [ "$$(tail -1 $(PERIOD_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "pass: $$name at $(CORE_NS)/$(LINK_NS) ns $$(grep '^FIGURE .*_per_cycle' $(PERIOD_DIR)/$$name.log | \
	      cut -d' ' -f2- | tr '\n' ' ')"; \
	  else grep -m 3 "BENCH ERROR" $(PERIOD_DIR)/$$name.log; \
	    echo "FAIL: $$name at $(CORE_NS)/$(LINK_NS) ns, $$(tail -1 $(PERIOD_DIR)/$$name.log)"; status=1; fi; \
	done < $(PERIOD_DIR)/runs.txt; exit $$status

bench_speed_grade:
	@failed=0; for pair in $(PERIOD_PAIRS); do \
	  $(MAKE) --no-print-directory bench_periods CORE_NS=$${pair%/*} LINK_NS=$${pair#*/} || failed=$$((failed + 1)); \
	done; echo "bench_speed_grade: $$failed of $(words $(PERIOD_PAIRS)) period pairs failed"; test $$failed -eq 0

# The clock generator of the old bench, which rounds each half period to the picosecond, must be
# caught giving 0.910 ns where 0.909 ns was asked for.
test_bench_periods:
	@mkdir -p $(TEST_DIR)/periods
	rm -rf $(TEST_DIR)/periods/tb && cp -r tb $(TEST_DIR)/periods/
	patch -s -p1 -d $(TEST_DIR)/periods < tests/faults/clock_half_period.patch
	$(EXPECT_FAILURE) "a clock generator that rounds half periods" "core period 910 ps.*909 and 909 ps asked for" \
	  $(MAKE) -s bench_periods CORE_NS=0.909 LINK_NS=0.909 PERIOD_TB=$(TEST_DIR)/periods/tb \
	  PERIOD_DIR=$(TEST_DIR)/periods/runs

# The decoder's pipeline gate held open, as the sign-off's fault of the same patch has it.
test_bench_gates:
	@mkdir -p $(TEST_DIR)/gates/rtl
	cp rtl/chipkill_decoder.sv $(TEST_DIR)/gates/rtl/
	patch -s -p1 -d $(TEST_DIR)/gates < tests/faults/decoder_gate_open.patch
	$(EXPECT_FAILURE) "a decoder pipeline gate held open" "internal observation: the decoder pipeline clock" \
	  $(MAKE) -s bench_gates GATE_RUNS=registers BENCH_DIR=$(TEST_DIR)/gates \
	  RTL_FILES="$(filter-out rtl/chipkill_decoder.sv,$(RTL_FILES)) $(TEST_DIR)/gates/rtl/chipkill_decoder.sv"
