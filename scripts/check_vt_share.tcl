source scripts/check_common.tcl

set limit_pct 28.0

set block [read_database]

# CELLS BY THRESHOLD VOLTAGE
# Taps, fillers, decaps and macros are left out of the count.
set flavours {R 0 L 0 SL 0}
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || ![dict exists $flavours $flavour]} {
    check_fail "cannot tell the threshold voltage of [$master getName]"
  }
  dict incr flavours $flavour
  incr counted
}
if {$counted == 0} {
  check_fail "no standard cells in the database"
}

dict for {flavour count} $flavours {
  puts [format "%-5s %7d %6.2f%%" ${flavour}VT $count [expr {100.0 * $count / $counted}]]
}
set share [expr {100.0 * [dict get $flavours SL] / $counted}]
figure slvt_cell_pct [format %.2f $share]
if {$share > $limit_pct} {
  check_fail [format "SLVT cells are %.2f%% of %d cells, over %.1f%%" $share $counted $limit_pct]
}
check_pass [format "SLVT cells %.2f%% of %d cells" $share $counted]
