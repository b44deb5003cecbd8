source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

# Decaps and fillers by master, with the decaps' capacitance at TT as settings.tcl gives it
proc write_fill_report {path decap_cells fill_cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach master [concat [dict keys $decap_cells] $fill_cells] {
    set count($master) 0
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists count($master)]} {
      incr count($master)
      set size($master) [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  set channel [open $path w]
  puts $channel [format "%-24s %8s %12s %12s" master count area_um2 cap_fF]
  foreach kind {decap filler} {
    set total($kind) 0
    set area($kind) 0.0
  }
  set cap 0.0
  foreach master [concat [dict keys $decap_cells] $fill_cells] {
    if {$count($master) == 0} {
      continue
    }
    set each_area [expr {$count($master) * $size($master)}]
    if {[dict exists $decap_cells $master]} {
      set kind decap
      set each_cap [expr {$count($master) * [dict get $decap_cells $master]}]
      set cap [expr {$cap + $each_cap}]
      puts $channel [format "%-24s %8d %12.1f %12.1f" $master $count($master) $each_area $each_cap]
    } else {
      set kind filler
      puts $channel [format "%-24s %8d %12.1f %12s" $master $count($master) $each_area -]
    }
    incr total($kind) $count($master)
    set area($kind) [expr {$area($kind) + $each_area}]
  }
  set free [expr {$area(decap) + $area(filler)}]
  puts $channel ""
  puts $channel [format "%-24s %12d" decap_cells $total(decap)]
  puts $channel [format "%-24s %12.1f" decap_um2 $area(decap)]
  puts $channel [format "%-24s %12.1f" decap_cap_fF $cap]
  puts $channel [format "%-24s %12.2f" decap_cap_pF [expr {$cap / 1000.0}]]
  puts $channel [format "%-24s %12d" filler_cells $total(filler)]
  puts $channel [format "%-24s %12.1f" filler_um2 $area(filler)]
  puts $channel [format "%-24s %11.1f%%" decap_share_of_fill [expr {$free > 0 ? 100.0 * $area(decap) / $free : 0.0}]]
  puts $channel [format "%-24s %11.1f%%" decap_share_of_core [expr {100.0 * $area(decap) / $core_area}]]
  close $channel
  puts [format "fill: %d decaps in %.1f um2, %.2f pF at TT; %d fillers in %.1f um2" \
    $total(decap) $area(decap) [expr {$cap / 1000.0}] $total(filler) $area(filler)]
}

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

# DECAPS
# Into the free sites before detailed routing, so that the router sees the decaps' first
# metal (signals start on M2; the routes came out as without them). insert_decap fills the
# gaps at the worst static drop first, as the IR map at SS gives it (each macro at its
# stated power, the cells at the default activity), until the target or the space runs out.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
  }
}
analyze_power_grid -net VDD -corner [lindex $repair_corners 0] -source_type STRAPS
insert_decap -target_cap $decap_target_cap -cells $decap_cells -net VDD
global_connect
check_placement -verbose
check_keepout

# DETAILED ROUTE
detailed_route -output_drc $pnr_dir/5_route_drc.rpt -verbose 1
write_db $pnr_dir/5_route.odb

# FILL
# Fillers go in after routing, in the gaps too small for a decap: they have no metal but
# the rails.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_keepout
write_fill_report $pnr_dir/6_final_fill.txt $decap_cells $fill_cells

# CHECKS AND OUTPUTS
set opens [check_wiring]
drt::check_drc -output_file $pnr_dir/6_final_drc.rpt
set markers [count_markers $pnr_dir/6_final_drc.rpt]
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
# The netlist leaves out decaps, fill and taps, which hold no logic.
write_verilog -remove_cells [concat [dict keys $decap_cells] $fill_cells $tap_cell] $pnr_dir/6_final.v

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
