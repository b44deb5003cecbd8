source scripts/check_common.tcl

set aspect_target 1.6
set aspect_tolerance 0.01

set block [read_database]

# UTILIZATION
# Cells, taps and macros over the core; fillers and decaps go in last and are left out.
# Before routing only the upper bound applies, since the tree and repairs add cells later.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  check_fail "the database has no core area"
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $routed_utilization low high
if {[is_routed]} {
  set stage routed
} else {
  set stage unrouted
  set low 0.0
}
figure utilization_pct [format %.2f $utilization]

# ASPECT
# Width over height of the core and of the die, each within 1% of the target.
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
figure core_aspect [format %.4f $core_aspect]
figure die_aspect [format %.4f $die_aspect]

set failed 0
if {$utilization < $low || $utilization > $high} {
  puts [format "FAIL: utilization %.2f%% is outside %.1f to %.1f%% (%s)" $utilization $low $high $stage]
  set failed 1
}
foreach {name value} [list core $core_aspect die $die_aspect] {
  if {abs($value / $aspect_target - 1.0) > $aspect_tolerance} {
    puts [format "FAIL: %s aspect %.4f is more than %.0f%% from %.1f" $name $value \
      [expr {100 * $aspect_tolerance}] $aspect_target]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
check_pass [format "utilization %.2f%% (%s), aspect %.4f core and %.4f die" $utilization $stage \
  $core_aspect $die_aspect]
