include = "signoff/chipkill_slice_8800_deep.limits.toml"
name = "chipkill_slice_8800_deep"
design = "eco/release_4_0/design.json"

[vars]
layout = "build/deep/pnr/6_final"
netlist = "build/deep/synth/chipkill_slice.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "ram_1w1r_256x64"
lef = "macros/ram_1w1r_256x64.lef"
lib = { slow = "macros/ram_1w1r_256x64_ss.lib", typical = "macros/ram_1w1r_256x64_tt.lib", fast = "macros/ram_1w1r_256x64_ff.lib" }
model = ["macros/ram_1w1r_256x64.sv"]

# The modes' constraints are those of release 1.0, at the grade's periods and crossing bounds
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "8800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "8800" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "8800" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched after global placement"

[[rebuilt]]
committed = "macros/ram_1w1r_256x64*"
built = "build/views/ram_1w1r_256x64*"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_lnk_n", "rst_fab_n"]
reason = "each reset is asserted asynchronously into its reset synchronizers, one on its own clock and one on the clock of the other queue side, and leaves them through a plain register"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_lnk_n", "rst_fab_n"]
reason = "in test the reset synchronizers pass the reset pins straight through, so that the tester controls every reset; the tester changes them only while test_clk is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_ingress.wq_fill_gray", "u_slice_control.wq_head_gray", "u_slice_control.rq_fill_gray", "u_link_egress.rq_drain_gray"]
reason = "Gray-coded queue pointers, each of which changes one bit per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice_control.core_ready", "u_link_ingress.link_open"]
reason = "ready levels of the two queue sides, which open the queues only when both are high"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.snapshot_req", "u_error_counters.snapshot_ack"]
reason = "request and acknowledge of the four-phase counter handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.snapshot_live"]
reason = "level that the fabric side sets where a command starts and a fabric reset clears; the core side's two-flop synchronizer samples it at the edge at which the request is taken, and the command is carried out two edges later only if the synchronized level is high, so it is carried out whole or not at all"

[[crossing]]
scheme = "qualified"
from = ["u_link_ingress.link_lost_lines"]
reason = "loaded at the end of a close and held until the next one, with no reset, so it is stable from the rise of the link side's ready level until the core side has sampled it at the synchronized rise; after a link reset it is cleared only where the link side next leaves CLOSED, at least 32 link cycles after the ready level fell"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.snapshot_cmd"]
reason = "loaded only where a command starts, while the request and acknowledge are both low, and held with no reset until the next command, so it is stable, through a fabric reset too, up to the second edge after the synchronized request is taken, where it is used"

[[crossing]]
scheme = "qualified"
from = ["u_error_counters.snapshot_words"]
reason = "copied two core edges after the acknowledge rises and held until the next command, and the fabric side copies them at the third clk_fab edge after the acknowledge rises, at least one clk_fab cycle after they settle"

[[crossing]]
scheme = "qualified"
from = ["u_read_queue.g_poison[*].bits_q"]
reason = "a row's poison bit is read only after the synchronized fill pointer covers its line, which is at least two link cycles after it was written; a core reset clears the bits at the second clk_core edge after rst_core_n falls, and the egress loads no flit from the rows from the second clk_lnk edge after the fall, so every bit that it sends was read before the fall; the bits sit in eight gated groups of 32 rows"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain moves between gated clock branches"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[*]"]
reason = "every access acts on a whole word, SEQ and NONSEQ are treated alike, and CONTROL holds only two bits"

# EXTRA BENCHES
# The internal observation of the gated clocks and the memories' enables, and the injection of
# stored write-queue bits, around the derivative's testbench at the grade's clocks
[[extra_bench]]
top = "chipkill_gate_tb"
files = ["build/deep/src/model/chipkill_model_pkg.sv", "build/deep/src/tb/chipkill_tb_pkg.sv", "build/deep/src/tb/chipkill_slice_tb.sv", "build/deep/src/tb/chipkill_gate_tb.sv"]
plusargs = ["+test=registers +period_ns=0.909 +link_period_ns=0.909", "+test=backpressure +period_ns=0.909 +link_period_ns=0.909"]

[[extra_bench]]
top = "chipkill_inject_tb"
files = ["build/deep/src/model/chipkill_model_pkg.sv", "build/deep/src/tb/chipkill_tb_pkg.sv", "build/deep/src/tb/chipkill_slice_tb.sv", "build/deep/src/tb/chipkill_inject_tb.sv"]
plusargs = ["+test=parity +period_ns=0.909 +link_period_ns=0.909"]

# Release 2.2's gates and the derivative's map, poison and poison-read gates, each of which must
# tick exactly at the edges that load its bank. Built without CHIPKILL_POWER_GATE_UNITS, the bench
# binds only to the kit's gate cell, so it also runs on the flattened design of the mutant check,
# and leaves the unit rules to make deep_bench_power_gates.
[[extra_bench]]
top = "chipkill_power_gate_tb"
files = ["build/deep/src/model/chipkill_model_pkg.sv", "build/deep/src/tb/chipkill_tb_pkg.sv", "build/deep/src/tb/chipkill_slice_tb.sv", "build/deep/src/tb/chipkill_power_gate_tb.sv"]
plusargs = ["+test=workload +period_ns=0.909 +link_period_ns=0.909", "+test=reset_core +period_ns=0.909 +link_period_ns=0.909"]

# FAULTS
[[fault]]
patch = "tests/faults/parity_without_enable.patch"
command = "make bench_inject"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/decoder_gate_open.patch"
command = "make bench_gates"
says = "BENCH FAIL"
