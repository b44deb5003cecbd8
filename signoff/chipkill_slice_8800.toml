include = "signoff/chipkill_slice_8800.limits.toml"
name = "chipkill_slice_8800"
design = "grade_8800/design.json"

[vars]
layout = "build/grade/pnr/6_final"
netlist = "build/grade/synth/chipkill_slice.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "ram_1w1r_128x64"
lef = "macros/ram_1w1r_128x64.lef"
lib = { slow = "macros/ram_1w1r_128x64_ss.lib", typical = "macros/ram_1w1r_128x64_tt.lib", fast = "macros/ram_1w1r_128x64_ff.lib" }
model = ["macros/ram_1w1r_128x64.sv"]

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
committed = "macros/ram_1w1r_128x64*"
built = "build/views/ram_1w1r_128x64*"

# OUTLINE AND PINS
# The top level takes either grade in the same place, so the grade keeps release 1.0's ports,
# pins, pin order and outline. Its cells are placed afresh from its own netlist.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the DDR5-8800 grade replaces the DDR5-8000 grade in the same place at the top level"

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
scheme = "qualified"
from = ["u_link_ingress.link_lost_lines"]
reason = "held stable while the link side reports ready, and sampled when the synchronized ready level rises; a link reset clears it, so a link reset soon after the queues reopen can change it at the edge that samples it, a fault of this release that the reset repair mends"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.snapshot_cmd"]
reason = "held stable while the request is high, and sampled once the synchronized request is seen; a fabric reset clears it with the request, so it can change at the edge at which the core side takes the request, a fault of this release that the reset repair mends"

[[crossing]]
scheme = "qualified"
from = ["u_error_counters.snapshot_words"]
reason = "held stable while the acknowledge is high, and copied once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_read_queue.poison"]
reason = "a row's poison bit is read only after the synchronized fill pointer covers its line, which is at least two link cycles after it was written; a core reset can clear the bit of a row that the egress still loads at the edge at which the link side closes, a fault of this release that the reset repair mends"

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
# The same internal observation of the gated clocks and the memories' enables, and the same
# injection of stored write-queue bits, around release 1.1's testbench at the grade's clocks
[[extra_bench]]
top = "chipkill_gate_tb"
files = ["build/grade/src/model/chipkill_model_pkg.sv", "build/grade/src/tb/chipkill_tb_pkg.sv", "build/grade/src/tb/chipkill_slice_tb.sv", "build/grade/src/tb/chipkill_gate_tb.sv"]
plusargs = ["+test=registers +period_ns=0.909 +link_period_ns=0.909", "+test=backpressure +period_ns=0.909 +link_period_ns=0.909"]

[[extra_bench]]
top = "chipkill_inject_tb"
files = ["build/grade/src/model/chipkill_model_pkg.sv", "build/grade/src/tb/chipkill_tb_pkg.sv", "build/grade/src/tb/chipkill_slice_tb.sv", "build/grade/src/tb/chipkill_inject_tb.sv"]
plusargs = ["+test=parity +period_ns=0.909 +link_period_ns=0.909"]

# FAULTS
[[fault]]
patch = "tests/faults/parity_without_enable.patch"
command = "make bench_inject"
says = "BENCH FAIL"

[[fault]]
patch = "tests/faults/decoder_gate_open.patch"
command = "make bench_gates"
says = "BENCH FAIL"
