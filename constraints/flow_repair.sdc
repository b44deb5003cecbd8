# The flow repairs the three modes in one pass. Test mode and scan enable are left free, so
# that every tree carries its functional clock and test_clk together, and the shift and
# capture paths get hold repair along with the functional ones. The functional budgets and
# crossings are those of the functional mode, the test budgets those of the shift and
# capture modes.

# CLOCKS
source constraints/speed_grade.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lnk -period $link_period [get_ports clk_lnk]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_lnk}]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_lnk clk_fab test_clk}]

# Each clock mux passes either test_clk or its functional clock, never both, so paths between
# test_clk and the functional clocks do not exist on the chip. This holds for the flow only:
# the mode constraints keep one clock a tree by case analysis instead.
set_clock_groups -physically_exclusive -group [get_clocks test_clk] \
  -group [get_clocks {clk_core clk_lnk clk_fab}]
set functional [get_clocks {clk_core clk_lnk clk_fab}]

source constraints/common.tcl

# FUNCTIONAL PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set link [at_mean_arrival clk_lnk]
set fabric [at_mean_arrival clk_fab]

set link_inputs [get_ports {lnk_in_valid lnk_in_data[*] lnk_in_be[*] lnk_in_flush_ack lnk_out_ready}]
set link_outputs [get_ports {lnk_in_ready lnk_in_credit lnk_out_valid lnk_out_data[*] lnk_out_poison lnk_out_last lnk_out_flush}]
set_input_delay {*}$link -max 400 $link_inputs
set_input_delay {*}$link -min 0 $link_inputs
set_output_delay {*}$link -max 400 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid[*]}]
set dfi_outputs [get_ports {dfi_wrdata[*] dfi_wrdata_en[*]}]
set_input_delay {*}$core -max 500 $dfi_inputs
set_input_delay {*}$core -min 40 $dfi_inputs
set_output_delay {*}$core -max 500 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

set scheduler_inputs [get_ports {sch_valid sch_sub sch_kind[*] sch_line[*]}]
set scheduler_outputs [get_ports {sch_ready_rd[*] sch_ready_wr[*] sch_ready_rmw[*] sch_wq_fill[*] sch_rq_drain[*]}]
set_input_delay {*}$core -max 450 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 450 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# The scan ports have no functional budget in any mode, since the chip ties them off outside
# test. The DDR5-8000 grade's flow times them against clk_core like DFI ports. At the
# DDR5-8800 grade that bound, one period across the die to the far chains, left the shift
# paths from scan_in no room for their hold cells, so that grade's flow times them against
# test_clk alone, as the shift and capture modes do.
if {$speed_grade == 8000} {
  set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
  set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
  set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
}

# TEST PORTS
# Test mode gets no delay: it also selects the clocks, and a delay there would start data
# paths into the trees.
set tester [at_mean_arrival test_clk]
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "test_mode"} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$tester -add_delay -max 3000 $tester_inputs
set_input_delay {*}$tester -add_delay -min 0 $tester_inputs
set_output_delay {*}$tester -add_delay -max 3000 [all_outputs]
set_output_delay {*}$tester -add_delay -min 0 [all_outputs]

# RESETS
# The functional exceptions from the reset ports are bounded to the functional clocks. In
# test mode the resets reach every register through the bypass and keep their checks, the
# hold and removal checks at the synchronizers too.
set resets [get_ports {rst_core_n rst_lnk_n rst_fab_n}]
set_input_delay -add_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay -add_delay 0 -clock clk_lnk [get_ports rst_lnk_n]
set_input_delay -add_delay 0 -clock clk_fab [get_ports rst_fab_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets -to $functional
set_false_path -hold -from $resets -to $functional

# CLOCK CROSSINGS
# The functional clocks have no fixed phase to each other, and every crossing ends in a
# synchronizer or a word held stable, as the functional mode states for each.
foreach from {clk_core clk_lnk clk_fab} {
  foreach to {clk_core clk_lnk clk_fab} {
    if {$from ne $to} {
      set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Gray pointers, where the grade sets a bound of its own, as in the functional mode
if {[info exists pointer_bound]} {
  set link_pointers [get_cells {u_link_ingress.wq_fill_gray* u_link_egress.rq_drain_gray*}]
  set core_pointers [get_cells {u_slice_control.wq_head_gray* u_slice_control.rq_fill_gray*}]
  # Link-side pointers into the core side's synchronizers
  set_max_delay $pointer_bound -ignore_clock_latency -from $link_pointers -to [get_clocks clk_core]
  # Core-side pointers into the link side's synchronizers
  set_max_delay $pointer_bound -ignore_clock_latency -from $core_pointers -to [get_clocks clk_lnk]
}
