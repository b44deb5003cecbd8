# CLOCKS
source constraints/speed_grade.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lnk -period $link_period [get_ports clk_lnk]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_lnk}]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_lnk clk_fab}]

# MODE
# The clock muxes pass the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]
# The test clock is held low in functional operation.
set_case_analysis 0 [get_ports test_clk]

source constraints/common.tcl

# Port budgets count from each clock's mean arrival at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_lnk]
set fabric [at_mean_arrival clk_fab]

# HOST LINK
set link_inputs [get_ports {lnk_in_valid lnk_in_data[*] lnk_in_be[*] lnk_in_flush_ack lnk_out_ready}]
set link_outputs [get_ports {lnk_in_ready lnk_in_credit lnk_out_valid lnk_out_data[*] lnk_out_poison lnk_out_last lnk_out_flush}]
set_input_delay {*}$link -max 400 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 400 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# DFI
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid[*]}]
set dfi_outputs [get_ports {dfi_wrdata[*] dfi_wrdata_en[*]}]
set_input_delay {*}$core -max 500 $dfi_inputs
set_input_delay {*}$core -min 40 $dfi_inputs
set_output_delay {*}$core -max 500 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

# SCHEDULER
set scheduler_inputs [get_ports {sch_valid sch_sub sch_kind[*] sch_line[*]}]
set scheduler_outputs [get_ports {sch_ready_rd[*] sch_ready_wr[*] sch_ready_rmw[*] sch_wq_fill[*] sch_rq_drain[*]}]
set_input_delay {*}$core -max 450 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 450 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN
# The chip ties the scan inputs low outside test, so they start no functional path.
set_case_analysis 0 [get_ports {scan_in[*]}]

# RESETS
# Each reset is clocked by its own domain only so that it has a clock. The delay is set at the clock's
# source, not at the mean arrival, so that the bound below counts from the port.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_lnk [get_ports rst_lnk_n]
set_input_delay 0 -clock clk_fab [get_ports rst_fab_n]
set resets [get_ports {rst_core_n rst_lnk_n rst_fab_n}]
# A reset asserts at any time and is released through its synchronizer, so only the wire to the
# synchronizer needs a bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# The synchronizer removes the release's metastability, so removal at its flops is not checked.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Link to core: Gray pointers of both queues, the link reset and flush indications, each through a synchronizer.
# The bound keeps the bits of a pointer within one fast period of each other.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_core]
# The clocks have no fixed phase and every path ends in a synchronizer, so hold is not checked.
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_core]

# Core to link: Gray pointers of both queues and the core reset indication through synchronizers. Queue rows
# cross only once the pointer that covers them has crossed, and the bound keeps the pointer bits together.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lnk]
# No fixed phase between the clocks, and every path ends in a synchronizer or a word held stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lnk]

# Core to fabric: the error count snapshot, held stable while the fabric side samples it, and the
# acknowledge of the counter handshake through a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# No fixed phase between the clocks, and the sampled words are stable.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# Fabric to core: the counter snapshot and clear request through a synchronizer, with its command held
# stable while the request is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# No fixed phase between the clocks, and the command is stable when sampled.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Gray pointers, where the grade sets a bound of its own (see speed_grade.tcl). Each bound is
# tighter than the crossing bound above, so that the bits of two pointer steps arrive in order.
if {[info exists pointer_bound]} {
  set link_pointers [get_cells {u_link_ingress.wq_fill_gray* u_link_egress.rq_drain_gray*}]
  set core_pointers [get_cells {u_slice_control.wq_head_gray* u_slice_control.rq_fill_gray*}]
  # Link-side pointers into the core side's synchronizers
  set_max_delay $pointer_bound -ignore_clock_latency -from $link_pointers -to [get_clocks clk_core]
  # Core-side pointers into the link side's synchronizers
  set_max_delay $pointer_bound -ignore_clock_latency -from $core_pointers -to [get_clocks clk_lnk]
}
