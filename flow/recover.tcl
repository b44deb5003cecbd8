source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

define_corners {*}$recovery_corners
foreach corner $recovery_corners {
  foreach lib [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_flow
check_constrained $pnr_dir/7_recover_check_setup.txt

set_thread_count $threads
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
read_spef $pnr_dir/6_final.spef
set block [ord::get_db_block]

set report [open $pnr_dir/7_recover_timing.txt w]
foreach corner $recovery_corners {
  write_timing_table $report "setup before recovery, $corner" max $corner
  write_timing_table $report "hold before recovery, $corner" min $corner
}
write_cell_table $report $hold_prefix

# CANDIDATES
# Hold repair's own cells and the repair buffers, by name, largest first. A cell on a port net
# stays, since the sign-off needs a buffer at every port that switches and repair sized some
# of those.
proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach prefix [concat $hold_prefix $recovery_buffer_prefixes] {
    if {[string match $prefix* $name] && [$inst findITerm A] ne "NULL" && ![on_port_net $inst]} {
      set master [$inst getMaster]
      lappend candidates [list $name [expr {[$master getWidth] * [$master getHeight]}]]
      break
    }
  }
}
set candidates [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $candidates]]
puts "recovery: [llength $candidates] candidates"

# Half the perimeter of the box around the pins of two nets, in um
proc span {nets skip} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $skip} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Smaller delay cells that may stand in for a hold cell, smallest first
set smaller_cells {}
foreach name $hold_delay_cells {
  set master [[ord::get_db] findMaster $name]
  lappend smaller_cells [list $name [expr {[$master getWidth] * [$master getHeight]}]]
}
set smaller_cells [lsort -integer -index 1 $smaller_cells]

# TIMING OF AN EDIT
# The worst hold and setup slack over all corners at the endpoints that a cell's driver
# reaches, which take in the cell's own paths and those of its neighbours on the net.
proc worst_slacks {pins} {
  set hold inf
  set setup inf
  foreach pin $pins {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

proc keeps_margins {pins before} {
  lassign [worst_slacks $pins] hold setup
  lassign $before hold_before setup_before
  return [expr {$hold >= min($::recovery_hold_margin, $hold_before)
                && $setup >= min($::recovery_setup_margin, $setup_before)}]
}

proc output_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
}

proc input_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# From here the global router keeps the routes of the untouched nets.
global_route -start_incremental

# RECOVERY
# One cell at a time, largest first. A cell is taken out if every path through its driver
# keeps the margins at every corner without it, else it takes the smallest delay cell that
# keeps them, else it stays. An edited net has no parasitics until it is routed and extracted
# again, so its wire counts for nothing here: that is early for hold, and the setup margin
# covers the late side.
set touched {}
set removed {}
set resized {}
set restored 0
foreach candidate $candidates {
  lassign $candidate name area
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set drivers [output_iterms $input_net]
  if {[llength $drivers] != 1} {
    continue
  }
  set endpoints [get_fanout -from [sta::db_to_sta_pin [lindex $drivers 0]] -endpoints_only]
  set before [worst_slacks $endpoints]
  set out_pin [get_pins $name/Y]
  set delay [expr {[get_property $out_pin arrival_min] - [get_property [get_pins $name/A] arrival_min]}]

  # Taken out, where the slack through the cell less its delay keeps the margin. A repair
  # buffer goes only where the joined net stays short and light, since its wire and slew are
  # not timed here.
  set is_hold [string match $hold_prefix* $name]
  if {!$is_hold && ([span [list $input_net $output_net] $inst] > $recovery_span_limit
                    || [llength [$input_net getITerms]] + [llength [$output_net getITerms]] - 3
                       > $recovery_load_limit)} {
    continue
  }
  if {[get_property $out_pin slack_min] - $delay >= $recovery_hold_margin} {
    set loads [lmap iterm [input_iterms $output_net] {
      sta::db_to_sta_pin $iterm
    }]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set input_name [$input_net getName]
    set output_name [$output_net getName]
    remove_buffers [list [get_cells $name]]
    set survivor [$block findNet $input_name]
    if {$survivor eq "NULL"} {
      set survivor [$block findNet $output_name]
    }
    if {[keeps_margins $endpoints $before]} {
      dict set touched [$survivor getName] 1
      lappend removed [list $name $master $area]
      continue
    }
    # Put back where it stood
    set restored_name ${hold_prefix}_restored_${restored}_
    insert_buffer -buffer_cell $master -net [sta::db_to_sta_net $survivor] -load_pins $loads \
      -buffer_name $restored_name
    set restored_inst ""
    foreach item [$block getInsts] {
      if {[string match $restored_name* [$item getName]]} {
        set restored_inst $item
      }
    }
    if {$restored_inst eq ""} {
      flow_fail "$name was not put back"
    }
    $restored_inst setOrient $orient
    $restored_inst setLocation $x $y
    $restored_inst setPlacementStatus PLACED
    # Decaps and fillers under the cell give way to it.
    set box [$restored_inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $restored_inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        if {![regexp {^(DECAP|FILLER)} [[$other getMaster] getName]]} {
          flow_fail "$name cannot be put back beside [$other getName]"
        }
        odb::dbInst_destroy $other
      }
    }
    dict set touched [$survivor getName] 1
    dict set touched [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getName] 1
    incr restored
    continue
  }

  # Resized
  if {!$is_hold} {
    continue
  }
  foreach item $smaller_cells {
    lassign $item cell cell_area
    if {$cell_area >= $area} {
      break
    }
    replace_cell $name $cell
    if {[keeps_margins $endpoints $before]} {
      dict set touched [$input_net getName] 1
      dict set touched [$output_net getName] 1
      lappend resized [list $name $master $cell [expr {$area - $cell_area}]]
      break
    }
    replace_cell $name $master
  }
}
set recovered [expr {[tcl::mathop::+ 0 {*}[lmap item $removed {lindex $item 2}]]
                     + [tcl::mathop::+ 0 {*}[lmap item $resized {lindex $item 3}]]}]
puts [format "recovery: %d removed, %d resized, %d put back, %.1f um2" [llength $removed] \
  [llength $resized] $restored [expr {$recovered / double([$block getDbUnitsPerMicron]) ** 2}]]

# ROUTING
# The edited nets lose their wires and are routed again, the global router first.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/7_recover_congestion.rpt
detailed_route -output_drc $pnr_dir/7_recover_route_drc.rpt -verbose 1

# FILL
# Fillers take the sites that the removed and smaller cells left.
filler_placement -prefix RECOVERY_FILL_ $fill_cells
global_connect
check_placement -verbose
check_supplies
check_keepout

# CHANGES
set channel [open $pnr_dir/7_recover_changes.txt w]
foreach item $removed {
  lassign $item name master
  puts $channel "removed $name $master"
}
foreach item $resized {
  lassign $item name master cell
  puts $channel "resized $name $master $cell"
}
close $channel

# CHECKS AND OUTPUTS
set opens [check_wiring]
drt::check_drc -output_file $pnr_dir/7_recover_drc.rpt
set markers [count_markers $pnr_dir/7_recover_drc.rpt]
write_db $pnr_dir/7_recover.odb
write_def $pnr_dir/7_recover.def
write_verilog -remove_cells [concat [dict keys $decap_cells] $fill_cells $tap_cell] $pnr_dir/7_recover.v

# EXTRACTION
extract_parasitics -ext_model_file $extraction_rules
write_spef $pnr_dir/7_recover.spef
read_spef $pnr_dir/7_recover.spef

foreach corner $recovery_corners {
  write_timing_table $report "setup after recovery, $corner" max $corner
  write_timing_table $report "hold after recovery, $corner" min $corner
}
write_cell_table $report $hold_prefix
puts $report [format "%-22s %12d" removed [llength $removed]]
puts $report [format "%-22s %12d" resized [llength $resized]]
puts $report [format "%-22s %12d" put_back $restored]
puts $report [format "%-22s %12d" router_violations $markers]
puts $report [format "%-22s %12d" wiring_faults $opens]
close $report
write_path_reports $pnr_dir/7_recover_paths.txt

if {$markers > 0 || $opens > 0} {
  flow_fail "$markers design rule markers and $opens wiring faults after recovery"
}
