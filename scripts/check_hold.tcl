source scripts/check_common.tcl

set mode [from_env MODE func]
set sdc constraints/$mode.sdc
if {![file exists $sdc]} {
  check_fail "no constraints $sdc for mode $mode"
}

read_corner_liberty TT
read_database

# CLOCKS AND PARASITICS
# Before the tree the clocks stay ideal, so the figure covers the data paths alone.
set clock_tree_built [tree_in_database]
read_sdc $sdc
foreach extra [from_env EXTRA_SDC {}] {
  puts "extra constraints: $extra"
  read_sdc $extra
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clock_kind propagated
} else {
  set clock_kind ideal
}
set parasitics [load_parasitics [from_env SPEF $build_dir/checks/extracted.spef]]
puts "mode $mode at TT, clocks $clocks $clock_kind, parasitics $parasitics"

# HOLD
set counts {}
set worst_of {}
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0]
set worst [sta::worst_slack_cmd min]
if {$worst eq "" || $worst > 1e20} {
  check_fail "no hold check in mode $mode"
}
figure hold_slack_${mode}_ps [format %.1f [expr {$worst * 1e12}]]
figure hold_violations_${mode} [llength $ends]

# Violations by path group, so that data paths, clock gating and removal stand apart
if {[llength $ends] > 0} {
  foreach end $ends {
    set group [$end path_group]
    dict incr counts $group
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst_of $group] || $slack < [dict get $worst_of $group]} {
      dict set worst_of $group $slack
    }
  }
  dict for {group count} $counts {
    puts [format "  %-16s %6d violations, worst %9.1f ps" $group $count [dict get $worst_of $group]]
  }
  report_checks -path_delay min -group_path_count 3 -slack_max 0 -format end
  check_fail "[llength $ends] hold violations in mode $mode"
}
check_pass "hold met in mode $mode"
