source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/4_cts.odb

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_checked_sdc $sdc_flow
check_constrained $pnr_dir/4_repair_check_setup.txt

set_thread_count $threads
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
estimate_parasitics -placement

# PORT BUFFER CELLS
# Where the settings name a cell for a port group, its buffers take that cell in place of
# the tool's choice. An input port with its own hold need gets a delay cell here, which
# serves every load behind it once. This comes after the tree, which is built as without it.
foreach {pattern cell} $port_buffer_cells {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    flow_fail "no port matches $pattern"
  }
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    set iterms [[$bterm getNet] getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffers [lmap iterm $iterms {$iterm getInst}]
    } else {
      set buffers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    }
    if {[llength $buffers] != 1 || ![regexp {^(input|output)} [[lindex $buffers 0] getName]]} {
      flow_fail "[get_name $port] has no port buffer of its own"
    }
    replace_cell [[lindex $buffers 0] getName] $cell
  }
  puts "port buffers of $pattern: [llength $ports] $cell"
}

# BEFORE REPAIR
set report [open $pnr_dir/4_repair_timing.txt w]
write_timing_table $report "setup before repair, [lindex $repair_corners 0]" max [lindex $repair_corners 0]
foreach corner $repair_corners {
  write_timing_table $report "hold before repair, $corner" min $corner
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
check_supplies

write_db $pnr_dir/4_repair.odb

# AFTER REPAIR
estimate_parasitics -placement
write_timing_table $report "setup after repair, [lindex $repair_corners 0]" max [lindex $repair_corners 0]
foreach corner $repair_corners {
  write_timing_table $report "hold after repair, $corner" min $corner
}
write_cell_table $report $hold_prefix
close $report
write_path_reports $pnr_dir/4_repair_paths.txt
