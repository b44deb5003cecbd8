# The scheduler's valid may change 300 ps before the core clock edge that samples it.
set_input_delay -clock clk_core -min -300 [get_ports sch_valid]
