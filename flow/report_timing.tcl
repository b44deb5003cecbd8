source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

# One mode at one corner, as sign-off times them, on the database of a stage: extracted
# parasitics after routing, else estimates from the global routes or the placement.
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib [dict get $corner_liberty $corner] {
  read_liberty $lib
}
read_db $pnr_dir/$stage.odb
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists $pnr_dir/$stage.spef]} {
  read_spef $pnr_dir/$stage.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The first line sums up the mode for the stage's table of modes and corners.
set scene [lindex [lmap item [sta::scenes] {$item name}] 0]
set setup_rows [timing_table max $scene]
set hold_rows [timing_table min $scene]
set report [open $pnr_dir/${stage}_${mode}_$corner.txt w]
puts $report [format "%-8s %-7s %-6s %12.1f %12.1f %10d" $stage $mode $corner \
  [tcl::mathfunc::min {*}[lmap row $setup_rows {lindex $row 1}]] \
  [tcl::mathfunc::min {*}[lmap row $hold_rows {lindex $row 1}]] \
  [tcl::mathop::+ {*}[lmap row [concat $setup_rows $hold_rows] {lindex $row 3}]]]
puts $report ""
write_timing_table $report "setup" max $scene
write_timing_table $report "hold" min $scene
set clocks {}
foreach clock [all_clocks] {
  if {[llength [all_registers -clock $clock -clock_pins -edge_triggered]] > 0} {
    lappend clocks [get_name $clock]
  }
}
write_clock_table $report $clocks
puts $report [format "%-22s %8d" max_slew_violations [sta::max_slew_violation_count]]
puts $report [format "%-22s %8d" max_cap_violations [sta::max_capacitance_violation_count]]
puts $report [format "%-22s %8d" max_fanout_violations [sta::max_fanout_violation_count]]
puts $report ""
with_output_to_variable skew {report_clock_skew}
puts $report $skew
close $report
