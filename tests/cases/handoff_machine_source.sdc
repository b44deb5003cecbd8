# A mode SDC that reads a file of this machine other than the sign-off's helper, which no
# standalone SDC can carry to the top level.
create_clock -name clk_core -period 1000 [get_ports clk_core]
source /opt/signoff/other_helper.tcl
