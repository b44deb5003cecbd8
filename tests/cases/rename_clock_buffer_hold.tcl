# The root buffer of a clock tree renamed as hold repair names its buffers: no hold path runs
# through it and only a clock port feeds it, so the hold-buffer report can place it nowhere.
read_db $::env(DB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_0_* [$inst getName]]} {
    puts "renamed [$inst getName]"
    $inst rename hold_[$inst getName]
    set renamed 1
    break
  }
}
if {!$renamed} {
  puts "FAIL: no clock root buffer clkbuf_0_*"
  exit 1
}
write_db $::env(OUTPUT)
