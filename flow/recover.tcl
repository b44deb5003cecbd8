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
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]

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
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]] || [$inst findITerm A] eq "NULL" || [on_port_net $inst]} {
    continue
  }
  foreach prefix [concat $hold_prefix $recovery_buffer_prefixes] {
    if {[string match $prefix* $name]} {
      lappend candidates [list $name [expr {[$master getWidth] * [$master getHeight]}]]
      break
    }
  }
}
set candidates [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $candidates]]
puts "recovery: [llength $candidates] candidates"

# Smaller delay cells that may stand in for a hold cell, smallest first
set smaller_cells {}
foreach name $hold_delay_cells {
  set master [[ord::get_db] findMaster $name]
  lappend smaller_cells [list $name [expr {[$master getWidth] * [$master getHeight]}]]
}
set smaller_cells [lsort -integer -index 1 $smaller_cells]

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

# Endpoints are kept by name across edits, and may be register pins or output ports.
proc endpoint_objects {names} {
  return [lmap name $names {
    set pin [get_pins -quiet $name]
    expr {[llength $pin] == 1 ? $pin : [get_ports $name]}
  }]
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

# A removed cell goes back where it stood, on the loads that it drove. Decaps and fillers
# under it give way.
proc put_back {edit} {
  set block [ord::get_db_block]
  set survivor [$block findNet [dict get $edit survivor]]
  set loads [lmap name [dict get $edit loads] {get_pins $name}]
  set restored_name ${::hold_prefix}_restored_${::restored}_
  incr ::restored
  insert_buffer -buffer_cell [dict get $edit master] -net [sta::db_to_sta_net $survivor] -load_pins $loads \
    -buffer_name $restored_name
  set restored_inst ""
  foreach inst [$block getInsts] {
    if {[string match $restored_name* [$inst getName]]} {
      set restored_inst $inst
    }
  }
  if {$restored_inst eq ""} {
    flow_fail "[dict get $edit name] was not put back"
  }
  $restored_inst setOrient [dict get $edit orient]
  $restored_inst setLocation {*}[dict get $edit location]
  $restored_inst setPlacementStatus PLACED
  set box [$restored_inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $restored_inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      if {![regexp {^(DECAP|FILLER)} [[$other getMaster] getName]]} {
        flow_fail "[dict get $edit name] cannot be put back beside [$other getName]"
      }
      odb::dbInst_destroy $other
    }
  }
  touch $survivor
  touch [[$restored_inst findITerm Y] getNet]
}

proc take_back {edit} {
  if {[dict get $edit kind] eq "removed"} {
    put_back $edit
  } else {
    set inst [[ord::get_db_block] findInst [dict get $edit name]]
    replace_cell [dict get $edit name] [dict get $edit master]
    touch [[$inst findITerm A] getNet]
    touch [[$inst findITerm Y] getNet]
  }
}

# A delay cell one size up on a path that misses hold, the last such cell or port buffer before
# its endpoint, in place, where only decaps and fillers stand in its way
proc upsize_on {path} {
  set block [ord::get_db_block]
  set points [lreverse [$path points]]
  foreach point $points {
    set pin [$point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $::hold_delay_cells $master]
    if {![regexp "^($::hold_prefix|input|output|port_buffer)" $name]
        || ($index < 0 && ![string match BUF* $master]) || $index == [llength $::hold_delay_cells] - 1} {
      continue
    }
    # A plain buffer becomes the smallest delay cell, which is slower. A cell that would then
    # break a slew or capacitance limit stays.
    set slew_violations [sta::max_slew_violation_count]
    set cap_violations [sta::max_capacitance_violation_count]
    replace_cell $name [lindex $::hold_delay_cells [expr {$index + 1}]]
    if {[sta::max_slew_violation_count] > $slew_violations
        || [sta::max_capacitance_violation_count] > $cap_violations} {
      replace_cell $name $master
      continue
    }
    set box [$inst getBBox]
    set blocked 0
    set cleared {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        if {[regexp {^(DECAP|FILLER)} [[$other getMaster] getName]]} {
          lappend cleared $other
        } else {
          set blocked 1
        }
      }
    }
    if {$blocked || [$box xMax] > [[$block getCoreArea] xMax]} {
      replace_cell $name $master
      continue
    }
    foreach other $cleared {
      odb::dbInst_destroy $other
    }
    if {![dict exists $::upsized $name]} {
      dict set ::upsized $name $master
    }
    touch [[$inst findITerm A] getNet]
    touch [[$inst findITerm Y] getNet]
    return 1
  }
  return 0
}

# From here the global router keeps the routes of the untouched nets.
global_route -start_incremental

# RECOVERY
# One cell at a time, largest first. A cell is taken out if every path through its driver
# keeps the margins at every corner without it, else a hold cell takes the smallest delay cell
# that keeps them, else it stays. An edited net has no parasitics until it is routed again, so
# the routed layout is checked after the edits.
set touched {}
set edits {}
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
  set edit [dict create name $name master $master area $area before [lindex $before 0] \
    endpoints [lmap pin $endpoints {get_full_name $pin}]]

  # Taken out. A repair buffer goes only where the joined net stays short and light, since its
  # wire and slew are not timed here.
  set is_hold [string match $hold_prefix* $name]
  if {!$is_hold && ([span [list $input_net $output_net] $inst] > $recovery_span_limit
                    || [llength [$input_net getITerms]] + [llength [$output_net getITerms]] - 3
                       > $recovery_load_limit)} {
    continue
  }
  # One removal a net, so that a cell put back finds the loads that it drove.
  if {[get_property $out_pin slack_min] - $delay >= $recovery_hold_margin
      && ![dict exists $touched [$input_net getName]] && ![dict exists $touched [$output_net getName]]} {
    dict set edit loads [lmap iterm [input_iterms $output_net] {get_full_name [sta::db_to_sta_pin $iterm]}]
    dict set edit location [$inst getLocation]
    dict set edit orient [$inst getOrient]
    set input_name [$input_net getName]
    set output_name [$output_net getName]
    remove_buffers [list [get_cells $name]]
    set survivor [$block findNet $input_name]
    if {$survivor eq "NULL"} {
      set survivor [$block findNet $output_name]
    }
    dict set edit kind removed
    dict set edit survivor [$survivor getName]
    dict set edit saved $area
    touch $survivor
    if {[keeps_margins $endpoints $before]} {
      lappend edits $edit
    } else {
      put_back $edit
    }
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
      touch $input_net
      touch $output_net
      lappend edits [dict merge $edit [dict create kind resized cell $cell saved [expr {$area - $cell_area}]]]
      break
    }
    replace_cell $name $master
  }
}
puts "recovery: [llength $edits] edits, [expr {$restored}] put back at once"

# ROUTING AND CHECK
# The edited nets lose their wires and are routed again, the global router first; then the
# layout is extracted and every edit's endpoints are timed at each corner. An edit whose
# endpoints end under the final margin, and under their slack before it, is taken back, and
# the round repeats. Where the slew or capacitance violations grew, every repair buffer comes
# back. An endpoint under the margin that no edit took there gets the next larger delay cell on
# its path, as the last hold repair of the routed layout.
set taken_back 0
set upsized {}
for {set round 1} {1} {incr round} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched {}
  global_route -end_incremental -congestion_report_file $pnr_dir/7_recover_congestion.rpt
  detailed_route -output_drc $pnr_dir/7_recover_route_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $pnr_dir/7_recover_round.spef
  read_spef $pnr_dir/7_recover_round.spef

  set kept {}
  set failing {}
  set electrical [expr {[sta::max_slew_violation_count] > $slew_violations
                        || [sta::max_capacitance_violation_count] > $cap_violations}]
  foreach edit $edits {
    set hold [lindex [worst_slacks [endpoint_objects [dict get $edit endpoints]]] 0]
    if {$hold < min($recovery_final_margin, [dict get $edit before])
        || ($electrical && ![string match $hold_prefix* [dict get $edit name]])} {
      lappend failing $edit
    } else {
      lappend kept $edit
    }
  }
  # Endpoints under the final margin that no edit took there
  set failing_endpoints {}
  foreach edit $failing {
    foreach name [dict get $edit endpoints] {
      dict set failing_endpoints $name 1
    }
  }
  set short [lmap path [find_timing_paths -path_delay min -slack_max $recovery_final_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
    expr {[dict exists $failing_endpoints [get_full_name [$path pin]]] ? [continue] : $path}
  }]
  puts "recovery round $round: [llength $failing] of [llength $edits] edits taken back,\
    [llength $short] other endpoints under the margin"
  if {[llength $failing] == 0 && [llength $short] == 0} {
    break
  }
  if {$round == $recovery_rounds} {
    if {[llength $failing] > 0} {
      flow_fail "[llength $failing] edits still miss the margins after $round rounds"
    }
    puts "recovery: [llength $short] endpoints left under the margin"
    break
  }
  global_route -start_incremental
  foreach edit $failing {
    take_back $edit
  }
  incr taken_back [llength $failing]
  set edits $kept
  foreach path $short {
    if {![upsize_on $path]} {
      puts "recovery: no delay cell to enlarge toward [get_full_name [$path pin]]"
    }
  }
}
file delete $pnr_dir/7_recover_round.spef

set removed [lmap edit $edits {expr {[dict get $edit kind] eq "removed" ? $edit : [continue]}}]
set resized [lmap edit $edits {expr {[dict get $edit kind] eq "resized" ? $edit : [continue]}}]
set saved [tcl::mathop::+ 0 {*}[lmap edit $edits {dict get $edit saved}]]
puts [format "recovery: %d removed, %d resized, %d put back, %.1f um2" [llength $removed] \
  [llength $resized] [expr {$restored}] [expr {$saved / double([$block getDbUnitsPerMicron]) ** 2}]]

# FILL
# Fillers take the sites that the removed and smaller cells left.
filler_placement -prefix RECOVERY_FILL_ $fill_cells
global_connect
check_placement -verbose
check_supplies
check_keepout

# CHANGES
set channel [open $pnr_dir/7_recover_changes.txt w]
foreach edit $removed {
  puts $channel "removed [dict get $edit name] [dict get $edit master]"
}
foreach edit $resized {
  puts $channel "resized [dict get $edit name] [dict get $edit master] [dict get $edit cell]"
}
dict for {name master} $upsized {
  puts $channel "enlarged $name $master [[[$block findInst $name] getMaster] getName]"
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
puts $report [format "%-22s %12d" taken_back $taken_back]
puts $report [format "%-22s %12d" enlarged [dict size $upsized]]
puts $report [format "%-22s %12d" router_violations $markers]
puts $report [format "%-22s %12d" wiring_faults $opens]
close $report
write_path_reports $pnr_dir/7_recover_paths.txt

if {$markers > 0 || $opens > 0} {
  flow_fail "$markers design rule markers and $opens wiring faults after recovery"
}
