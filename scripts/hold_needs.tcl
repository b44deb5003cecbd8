source scripts/check_common.tcl

# HOLD NEEDS OF ONE MODE AND CORNER
# For every hold cell (hold repair's cells, by name) and every port buffer that repair sized
# as a delay cell, the worst hold slack of the paths through its output in this mode and
# corner, with the layout's extracted parasitics, and the cell's own delay on the earliest
# arrival. A cell whose slack is under its delay is needed here: without it, that path would
# miss hold. Writes one tab-separated line a cell to OUT.
foreach name {MODE CORNER SPEF OUT} {
  if {![info exists ::env($name)]} {
    check_fail "no $name given"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

read_corner_liberty $corner
set block [read_database]
set ::clock_tree_built 1
source flow/checks.tcl
read_checked_sdc constraints/$mode.sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {![is_routed]} {
  check_fail "the database is not routed"
}
puts "parasitics: [load_parasitics $::env(SPEF)]"

proc min_arrival {pin} {
  set value [get_property $pin arrival_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set channel [open $::env(OUT).tmp w]
puts $channel [join {cell master mode corner slack_ps delay_ps} \t]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {!([string match $hold_prefix* $name]
        || ([regexp {^(input|output)} $name] && [string match HB* $master]))} {
    continue
  }
  set out [get_pins -quiet $name/Y]
  set in [get_pins -quiet $name/A]
  if {[llength $out] != 1 || [llength $in] != 1} {
    check_fail "$name ($master) has no A and Y pins"
  }
  set slack [get_property $out slack_min]
  set delay ""
  set arrival_out [min_arrival $out]
  set arrival_in [min_arrival $in]
  if {$arrival_out ne "" && $arrival_in ne ""} {
    set delay [format %.2f [expr {$arrival_out - $arrival_in}]]
  }
  # An untimed cell stands as such: no path needs it here.
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack untimed
  } else {
    set slack [format %.2f $slack]
  }
  puts $channel [join [list $name $master $mode $corner $slack $delay] \t]
  incr count
}
close $channel
if {$count == 0} {
  check_fail "no hold cells found"
}
file rename -force $::env(OUT).tmp $::env(OUT)
check_pass "$count cells written to $::env(OUT)"
