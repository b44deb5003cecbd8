source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

set start_db $::env(START_DB)
set start_chains $::env(START_CHAINS)
set cone_file $::env(CONE)
file mkdir $pnr_dir

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [dict get $corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $start_db
set ::clock_tree_built 1
read_checked_sdc $sdc_flow

set_thread_count $threads
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc input_iterms {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "[$inst getName] has no output"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# THE CONE
# scripts/eco_cone.py lists the gates of the patched netlist that feed the changed
# registers and outputs, and the registers and ports of this database at their boundary.
set registers {}
set outputs {}
set cells {}
set boundary {}
set clock_references {}
set channel [open $cone_file]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [lassign $line kind]
  switch $kind {
    register {lappend registers [lindex $words 0]}
    output {dict set outputs {*}$words}
    cell {dict set cells [lindex $words 0] master [lindex $words 1]}
    pin {dict set cells [lindex $words 0] pins [lindex $words 1] [lindex $words 2]}
    boundary {dict set boundary [lindex $words 0] [lrange $words 1 end]}
    clock {dict set clock_references [lindex $words 0] [lrange $words 1 end]}
    default {flow_fail "cannot read '$line' in $cone_file"}
  }
}
close $channel
if {[llength $registers] == 0 || [dict size $cells] == 0} {
  flow_fail "$cone_file holds no cone"
}
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# From here the global router keeps the routes of the released nets, and routes again only
# those whose wires the ECO destroys.
global_route -start_incremental

# BOUNDARY NETS
# An input port is taken behind its port buffer and any hold cells in series, so that the
# new paths start as late as the released ones.
proc port_tap {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "no net on port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [input_iterms $net]
    if {[llength $loads] != 1} {
      return $net
    }
    set load [lindex $loads 0]
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      return $net
    }
    set next [[output_iterm_of [$load getInst]] getNet]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

set net_of {}
set touched_nets {}
set anchors {}
dict for {name reference} $boundary {
  lassign $reference kind object pin
  switch $kind {
    port {
      set net [port_tap $object]
    }
    register {
      set inst [$block findInst $object]
      if {$inst eq "NULL"} {
        flow_fail "no register $object in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      lappend anchors $inst
    }
  }
  if {$net eq "NULL"} {
    flow_fail "boundary net $name has no net in the database"
  }
  dict set net_of $name $net
  dict set touched_nets [$net getName] $net
  puts "eco: $kind [string trim "$object $pin"] is net [$net getName]"
}

# The port buffers of the changed outputs, which stay, lose their tie cells.
set dead_candidates {}
dict for {port name} $outputs {
  set net [[$block findBTerm $port] getNet]
  set buffer [[output_iterm $net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    flow_fail "$port is not driven by a port buffer"
  }
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  lappend dead_candidates [[output_iterm $old_net] getInst]
  $input disconnect
  dict set output_inputs $port $input
  lappend anchors $buffer
}

# PLACE TARGET
# The new cells go beside the registers and the port buffer that they connect to.
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set target [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
puts [format "eco: target (%.2f, %.2f) um from %d cells" [microns [lindex $target 0]] \
  [microns [lindex $target 1]] [llength $anchors]]

# NEW CELLS AND NETS
# Registers keep their names and become scan flops, the other gates are named eco_cell_N.
set added {}
set added_names {}
set index 0
dict for {name cell} $cells {
  set master_name [dict get $cell master]
  if {[lsearch -exact $registers $name] >= 0} {
    if {![regexp {^(DFFHQNx[0-9]+)(_.*)$} $master_name -> flop suffix]} {
      flow_fail "$name is a $master_name, which has no scan twin"
    }
    set master_name [dict get $scan_flop_map $flop]$suffix
    set inst_name $name
  } else {
    set inst_name eco_cell_$index
    incr index
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "no master $master_name"
  }
  if {[dict exists $start_names $inst_name]} {
    flow_fail "$inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set added $name $inst
  dict set added_names $inst_name 1
}

set net_index 0
dict for {name cell} $cells {
  set inst [dict get $added $name]
  dict for {pin net_name} [dict get $cell pins] {
    if {$pin eq "CLK"} {
      continue
    }
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block eco_net_$net_index]
      incr net_index
    }
    set net [dict get $net_of $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_fail "no pin $pin on [$inst getName]"
    }
    $iterm connect $net
    dict set touched_nets [$net getName] $net
  }
}

dict for {port name} $outputs {
  if {![dict exists $net_of $name]} {
    flow_fail "the cone gives no net for $port"
  }
  [dict get $output_inputs $port] connect [dict get $net_of $name]
}

# CLOCKS
# Each new register takes the clock leaf net and the scan enable net of the nearest
# released register on its clock.
dict for {name cell} $cells {
  if {![dict exists $cell pins CLK]} {
    continue
  }
  set clock_net_name [dict get $cell pins CLK]
  set nearest NULL
  foreach reference [dict get $clock_references $clock_net_name] {
    set candidate [$block findInst $reference]
    if {$candidate eq "NULL" || ![string match SDFH* [[$candidate getMaster] getName]]} {
      continue
    }
    if {$nearest eq "NULL" || [distance [centre $candidate] $target] < [distance [centre $nearest] $target]} {
      set nearest $candidate
    }
  }
  if {$nearest eq "NULL"} {
    flow_fail "no released scan flop on the clock of $name"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  [[dict get $added $name] findITerm CLK] connect $clock_net
  set scan_enable [[$nearest findITerm SE] getNet]
  [[dict get $added $name] findITerm SE] connect $scan_enable
  dict set touched_nets [$scan_enable getName] $scan_enable
  dict set touched_nets [$clock_net getName] $clock_net
  dict set clock_leaf [dict get $added $name] $nearest
  puts "eco: [[dict get $added $name] getName] is clocked from [$clock_net getName], as [$nearest getName]"
}

# DEAD LOGIC
# A cell whose outputs no longer reach anything is removed, and so on backwards.
set removed {}
while {[llength $dead_candidates] > 0} {
  set inst [lindex $dead_candidates 0]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {[$inst getMaster] eq "NULL" || [lsearch -exact $removed [$inst getName]] >= 0} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [input_iterms $net]] > 0 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  set outputs_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs_nets $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  puts "eco: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
  odb::dbInst_destroy $inst
  foreach net $outputs_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    set driver [output_iterm $net]
    if {$driver ne "NULL"} {
      lappend dead_candidates [$driver getInst]
    }
    dict set touched_nets [$net getName] $net
  }
}

# FREED SITES
# Decaps nearest the target make room for four times the new cells' area, for the
# legalizer and any hold cells.
set needed 0
dict for {name inst} $added {
  set master [$inst getMaster]
  incr needed [expr {[$master getWidth] * [$master getHeight]}]
}
set decaps {}
foreach inst [$block getInsts] {
  if {[dict exists $decap_cells [[$inst getMaster] getName]]} {
    lappend decaps [list $inst [distance [centre $inst] $target]]
  }
}
set freed 0
set freed_boxes {}
foreach item [lsort -integer -index 1 $decaps] {
  if {$freed >= 4 * $needed} {
    break
  }
  set inst [lindex $item 0]
  set master [$inst getMaster]
  incr freed [expr {[$master getWidth] * [$master getHeight]}]
  set box [$inst getBBox]
  lappend freed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts [format "eco: %d new cells of %.3f um2 in %.3f um2 freed from decaps" [dict size $added] \
  [expr {[microns [microns $needed]]}] [expr {[microns [microns $freed]]}]]

# PLACEMENT
# Every released cell is locked, so that the legalizer moves only the new ones.
set status {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
dict for {name inst} $added {
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose
check_keepout


# SCAN
# Each new flop joins the chain of its clock's nearest released flop, between two flops on
# the same clock net of the patched netlist (so no lockup latch), where it adds the least wire.
# Only a hop wired straight from QN to SI qualifies: a hop through a hold buffer would leave
# that buffer's routed net on the second flop's SI.
set chain_lines {}
set channel [open $start_chains]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    lappend chain_lines $line
  }
}
close $channel

proc chain_entries {lines chain} {
  set entries {}
  foreach line $lines {
    if {[string index $line 0] ne "#" && [lindex $line 0] == $chain} {
      lappend entries $line
    }
  }
  return $entries
}

dict for {name cell} $cells {
  if {[lsearch -exact $registers $name] < 0} {
    continue
  }
  set flop [dict get $added $name]
  set reference [string map {\\ {}} [[dict get $clock_leaf $flop] getName]]
  set chain ""
  foreach line $chain_lines {
    if {[string index $line 0] ne "#" && [lindex $line 3] eq $reference} {
      set chain [lindex $line 0]
      set domain [lindex $line 1]
    }
  }
  if {$chain eq ""} {
    flow_fail "$reference is on no scan chain"
  }
  set same_clock [dict get $clock_references [dict get $cell pins CLK]]
  set entries [chain_entries $chain_lines $chain]
  set best ""
  for {set position 0} {$position < [llength $entries] - 1} {incr position} {
    lassign [lindex $entries $position] - - - first_name first_kind
    lassign [lindex $entries $position+1] - - - second_name second_kind
    if {$first_kind ne "flop" || $second_kind ne "flop"
        || [lsearch -exact $same_clock $first_name] < 0 || [lsearch -exact $same_clock $second_name] < 0} {
      continue
    }
    set first_inst [$block findInst $first_name]
    set second_inst [$block findInst $second_name]
    if {[[$second_inst findITerm SI] getNet] ne [[$first_inst findITerm QN] getNet]} {
      continue
    }
    set first [centre $first_inst]
    set second [centre $second_inst]
    set here [centre $flop]
    set cost [expr {[distance $first $here] + [distance $here $second] - [distance $first $second]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $position $cost $first_name $second_name]
    }
  }
  if {$best eq ""} {
    flow_fail "chain $chain has no two neighbouring flops on the clock of $name"
  }
  lassign $best position cost first_name second_name
  set first_qn [[[$block findInst $first_name] findITerm QN] getNet]
  [$flop findITerm SI] connect $first_qn
  set second_si [[$block findInst $second_name] findITerm SI]
  $second_si disconnect
  $second_si connect [[$flop findITerm QN] getNet]
  dict set touched_nets [$first_qn getName] $first_qn
  puts [format "eco: %s joins chain %d between %s and %s (%.1f um more wire)" $name $chain \
    $first_name $second_name [microns $cost]]

  # The chain list gets the flop after its first neighbour, and the rest of the chain moves up.
  set updated {}
  foreach line $chain_lines {
    if {[string index $line 0] ne "#" && [lindex $line 0] == $chain && [lindex $line 2] > $position} {
      lset line 2 [expr {[lindex $line 2] + 1}]
    }
    lappend updated $line
    if {[string index $line 0] ne "#" && [lindex $line 0] == $chain && [lindex $line 3] eq $first_name} {
      lappend updated [list $chain $domain [expr {$position + 1}] $name flop]
    }
  }
  set chain_lines $updated
}
set channel [open $pnr_dir/scan_chains.txt w]
foreach line $chain_lines {
  puts $channel [expr {[string index $line 0] eq "#" ? $line : [join $line " "]}]
}
close $channel
global_connect
check_supplies

# ROUTING
# Only the nets whose pins changed lose their wires, and the global router then routes them
# again before the detailed router mends them.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $pnr_dir/7_eco_congestion.rpt

# Decaps go back into the freed sites that the new cells left, before detailed routing as in
# the flow, and fillers into the rest after it. The placer's own fill command would refill
# every row, so the gaps inside the freed boxes are filled here, widest cell first, each in
# its row's orientation.
proc fill_boxes {boxes masters prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters [lsort -integer -decreasing -index 1 [lmap name $masters {
    set master [$db findMaster $name]
    list $master [$master getWidth]
  }]]
  set placed 0
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set row_orient ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y_min && [$row_box xMin] <= $x_min && [$row_box xMax] >= $x_max} {
        set row_orient [$row getOrient]
        set site_width [[$row getSite] getWidth]
        set row_x [$row_box xMin]
      }
    }
    if {$row_orient eq ""} {
      flow_fail "no row holds the freed box $box"
    }
    set taken {}
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < $y_max && [$inst_box yMax] > $y_min
          && [$inst_box xMin] < $x_max && [$inst_box xMax] > $x_min} {
        lappend taken [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    lappend taken [list $x_max $x_max]
    set x $x_min
    foreach interval [lsort -integer -index 0 $taken] {
      lassign $interval start end
      set gap_end [expr {min($start, $x_max)}]
      foreach item $masters {
        lassign $item master width
        while {$x + $width <= $gap_end} {
          set inst [odb::dbInst_create $block $master ${prefix}$::fill_index]
          incr ::fill_index
          $inst setOrient $row_orient
          $inst setLocation $x $y_min
          $inst setPlacementStatus PLACED
          incr x $width
          incr placed
        }
      }
      set x [expr {max($x, $end)}]
    }
  }
  return $placed
}
set ::fill_index 0

set decaps_back [fill_boxes $freed_boxes [dict keys $decap_cells] ECO_DECAP_]
global_connect
detailed_route -output_drc $pnr_dir/7_eco_route_drc.rpt -verbose 1

# FILL
set fillers_back [fill_boxes $freed_boxes $fill_cells ECO_FILL_]
global_connect
puts "eco: $decaps_back decaps and $fillers_back fillers in the freed sites"
check_placement -verbose
check_supplies
check_keepout

# CHANGES
# The cells that the ECO added and removed, and the nets whose wires it destroyed, for the
# frozen check's exceptions and the run record.
set report [open $pnr_dir/7_eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_names $name]} {
    puts $report "added [[$inst getMaster] getName] $name"
  }
}
foreach name $removed {
  puts $report "removed $name"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "rerouted $name"
}
close $report

# CHECKS AND OUTPUTS
set opens [check_wiring]
drt::check_drc -output_file $pnr_dir/7_eco_drc.rpt
set markers [count_markers $pnr_dir/7_eco_drc.rpt]
write_db $pnr_dir/7_eco.odb
write_def $pnr_dir/7_eco.def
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
