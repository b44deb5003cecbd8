read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] { if {[string match clkbuf* [$inst getName]]} { $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] } }

# The buffers no longer fit the routing, so the copy loses it and is timed from estimates.
foreach net [[ord::get_db_block] getNets] { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
write_db $::env(OUTPUT)
