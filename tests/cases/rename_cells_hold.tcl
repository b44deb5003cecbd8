read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} { $inst rename hold_[$inst getName] } }
write_db $::env(OUTPUT)
