# CLOCKS
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# MODE
# Every clock mux passes test_clk and the reset synchronizers are bypassed. All three trees carry the one
# clock, so paths between the domains are timed like any other.
set_case_analysis 1 [get_ports test_mode]
# Scan flops capture their functional data and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# The tester holds the functional clocks low, so the clock muxes pass test_clk alone.
set_case_analysis 0 [get_ports {clk_core clk_lnk clk_fab}]

source constraints/common.tcl
source constraints/test_ports.tcl
