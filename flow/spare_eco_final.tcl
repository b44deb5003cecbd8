source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/7_eco.def
set ::clock_tree_built 1
read_checked_sdc $sdc_flow
set_thread_count $threads
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer

# The spliced layout is checked whole, as the flow's last stage checks its own.
check_placement -verbose
check_supplies
check_keepout

# CHECKS AND OUTPUTS
set opens [check_wiring]
drt::check_drc -output_file $pnr_dir/7_eco_drc.rpt
set markers [count_markers $pnr_dir/7_eco_drc.rpt]
write_db $pnr_dir/7_eco.odb
write_verilog -remove_cells [concat [dict keys $decap_cells] $fill_cells $tap_cell] $pnr_dir/7_eco.v

# EXTRACTION
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/7_eco.spef
read_spef $pnr_dir/7_eco.spef

set report [open $pnr_dir/7_eco_timing.txt w]
write_timing_table $report "setup, [lindex $repair_corners 0]" max [lindex $repair_corners 0]
foreach corner $repair_corners {
  write_timing_table $report "hold, $corner" min $corner
}
write_cell_table $report $hold_prefix
puts $report [format "%-22s %12d" router_violations $markers]
puts $report [format "%-22s %12d" wiring_faults $opens]
close $report
write_path_reports $pnr_dir/7_eco_paths.txt

if {$markers > 0 || $opens > 0} {
  flow_fail "$markers design rule markers and $opens wiring faults after the ECO"
}
