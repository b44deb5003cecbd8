source constraints/func.sdc

# A constraint on a port that the design does not have
set_false_path -to [get_ports lnk_out_spare]
