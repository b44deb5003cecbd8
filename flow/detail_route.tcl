source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/5_grt.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_flow
check_constrained $pnr_dir/5_route_check_setup.txt

set_thread_count $threads
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -verbose 1
write_db $pnr_dir/5_route.odb

# FILL
# Fill goes in after routing: it has no metal but the rails, while the kit's decap cells
# carry M1 shapes that the routes would have to clear.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_keepout

# CHECKS AND OUTPUTS
set opens [check_wiring]
drt::check_drc -output_file $pnr_dir/6_final_drc.rpt
set markers [count_markers $pnr_dir/6_final_drc.rpt]
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
# The netlist leaves out fill and taps, which hold no logic.
write_verilog -remove_cells [concat $fill_cells $tap_cell] $pnr_dir/6_final.v

# EXTRACTION
# After the database and DEF are written, since extraction drops the router's patches.
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/6_final.spef
read_spef $pnr_dir/6_final.spef

set report [open $pnr_dir/6_final_timing.txt w]
write_timing_table $report "setup, [lindex $repair_corners 0]" max [lindex $repair_corners 0]
foreach corner $repair_corners {
  write_timing_table $report "hold, $corner" min $corner
}
write_cell_table $report $hold_prefix
puts $report [format "%-22s %12d" router_violations $markers]
puts $report [format "%-22s %12d" wiring_faults $opens]
close $report
write_path_reports $pnr_dir/6_final_paths.txt

# The outputs stay for a look, but a route with markers or faults fails the stage.
if {$markers > 0 || $opens > 0} {
  flow_fail "$markers design rule markers and $opens wiring faults after routing"
}
