# TEST PORTS
# The tester takes 30% of the test clock period on each side of the block.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival test_clk]
set_input_delay {*}$tester -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
