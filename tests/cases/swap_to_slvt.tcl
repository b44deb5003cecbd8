read_db $::env(DB)
foreach inst [[ord::get_db_block] getInsts] { if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin] && [[ord::get_db] findMaster $twin] ne "NULL"} { $inst swapMaster [[ord::get_db] findMaster $twin] } }
write_db $::env(OUTPUT)
