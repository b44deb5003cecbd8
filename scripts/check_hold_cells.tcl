source scripts/check_common.tcl

set limit_pct 8.0

set block [read_database]

# HOLD CELLS
# Hold repair names every buffer it inserts hold*, and delay cells are told by their
# master (HB*, DLY*). Taps, fillers, decaps and macros are not standard-cell area here.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  } elseif {[regexp {^(HB|DLY)} [$master getName]]} {
    incr delay_cells
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
}
if {$cell_area == 0} {
  check_fail "no standard cells in the database"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, delay cells %d, %.2f of %.2f um2" $hold_cells $delay_cells \
  [expr {$hold_area / [$block getDbUnitsPerMicron] ** 2}] [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}]]
figure hold_cell_area_pct [format %.2f $share]
if {$share >= $limit_pct} {
  check_fail [format "hold and delay cells take %.2f%% of the standard-cell area, the limit is under %.1f%%" \
    $share $limit_pct]
}
check_pass [format "hold and delay cells %.2f%% of the standard-cell area" $share]
