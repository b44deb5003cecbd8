source flow/settings.tcl
source flow/checks.tcl

foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
read_db $pnr_dir/3_stitch.odb
read_checked_sdc $sdc_func
check_constrained $pnr_dir/3_place_check_setup.txt

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SPARE CELLS
set spares [expr {[llength $spare_cells] > 0}]
if {$spares} {
  source flow/spares.tcl
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_supplies
if {$spares} {
  fix_spare_cells
}

write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def

# TIMING AT SS, IDEAL CLOCKS
estimate_parasitics -placement
set report [open $pnr_dir/3_place_timing.txt w]
puts $report [format "%-14s %10s %10s %9s %9s" group wns_ps tns_ps failing endpoints]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    continue
  }
  set worst [expr {[[lindex $ends 0] slack] * 1e12}]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-14s %10.1f %10.1f %9d %9d" [string map {" " _} $group] $worst $total \
    $failing [llength $ends]]
}

# Cells by threshold voltage, taps and fill aside
set flavours {R 0 L 0 SL 0}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    continue
  }
  dict incr flavours $flavour
  incr counted
}
puts $report ""
dict for {flavour count} $flavours {
  puts $report [format "%-14s %10d %9.1f%%" ${flavour}VT $count [expr {100.0 * $count / $counted}]]
}
puts $report [format "%-14s %10d" cells $counted]
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $pnr_dir/3_place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $pnr_dir/3_place_ends.txt
report_design_area

# STATIC IR DROP
# Sign-off feeds each net over its block pins on M7. Each macro is taken at its stated
# power, the cells at the default activity.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $pnr_dir/3_place_ir_$net.csv
  check_ir_drop $net $pnr_dir/3_place_ir_$net.csv $supply_voltage $ir_drop_limit_pct
}

# CONGESTION ESTIMATE
# A global route on the placed design, for its overflow only; the routes are not kept.
global_route -allow_congestion -verbose
