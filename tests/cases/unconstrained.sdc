source constraints/func.sdc

# One host link output loses its budget
unset_output_delay -clock clk_lnk [get_ports lnk_out_valid]
