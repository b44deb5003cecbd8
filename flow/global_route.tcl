source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/4_repair.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_flow
check_constrained $pnr_dir/5_grt_check_setup.txt

set_thread_count $threads
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# GLOBAL ROUTE
# No overflow is accepted: without -allow_congestion the route fails the stage.
global_route -congestion_report_file $pnr_dir/5_grt_congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must find nothing and no
# diode is placed.
set antennas [check_antennas -report_file $pnr_dir/5_grt_antennas.txt]
if {$antennas != 0} {
  flow_fail "$antennas antenna violations"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
set report [open $pnr_dir/5_grt_timing.txt w]
write_timing_table $report "setup before repair, [lindex $repair_corners 0]" max [lindex $repair_corners 0]
foreach corner $repair_corners {
  write_timing_table $report "hold before repair, $corner" min $corner
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $pnr_dir/5_grt_congestion.rpt
check_supplies
check_keepout

write_db $pnr_dir/5_grt.odb

# AFTER REPAIR
estimate_parasitics -global_routing
write_timing_table $report "setup after repair, [lindex $repair_corners 0]" max [lindex $repair_corners 0]
foreach corner $repair_corners {
  write_timing_table $report "hold after repair, $corner" min $corner
}
write_cell_table $report $hold_prefix
# Both routes ran without -allow_congestion, so any overflow would have stopped the stage.
puts $report [format "%-22s %12s" overflow none]
close $report
write_path_reports $pnr_dir/5_grt_paths.txt
