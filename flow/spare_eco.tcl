source flow/settings.tcl
source flow/checks.tcl

# START
# The ECO's netlist step on a routed database: each gate of the mapped patch takes a free spare
# cell, and the nets that change lose their wires for the next step to route again.
set start_db $::env(START_DB)
set patch_file $::env(PATCH)
set taps_file $::env(TAPS)
set held_from $::env(HELD_FROM)     ;# the lowest layer that must keep its shapes, such as V4
file mkdir $pnr_dir

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A pin of the start database, checked against the master that the tap table gives
proc tap_iterm {reference} {
  lassign $reference inst_name pin master_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    flow_fail "no instance $inst_name in the start database"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    flow_fail "$inst_name is a [[$inst getMaster] getName], not a $master_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "no net on $inst_name/$pin"
  }
  return $iterm
}

# THE PATCH
# The mapped netlist: one module, its ports and its cells with named pin connections.
source $taps_file
set channel [open $patch_file]
set text [read $channel]
close $channel
set gates {}
foreach {- master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  lappend gates [list $name $master $pins]
}
if {[llength $gates] == 0} {
  flow_fail "$patch_file holds no gate"
}
set patch_ports {}
foreach {- kind port} [regexp -all -inline {\n\s*(input|output)\s+(\w+)} $text] {
  dict set patch_ports $port $kind
}
dict for {port kind} $patch_ports {
  set table [expr {$kind eq "input" ? $patch_inputs : $patch_outputs}]
  if {![dict exists $table $port]} {
    flow_fail "the tap table gives no place for the patch's $kind $port"
  }
}

# TAPS
# Every tap is checked before anything changes.
set net_of {}
set anchor_of {}
dict for {port reference} $patch_inputs {
  set iterm [tap_iterm $reference]
  set net [$iterm getNet]
  dict set net_of $port $net
  set driver [output_iterm $net]
  dict set anchor_of $port [list [centre [expr {$driver eq "NULL" ? [$iterm getInst] : [$driver getInst]}]]]
  puts "eco: input $port is net [$net getName]"
}
set taken_over {}
dict for {port references} $patch_outputs {
  set anchors {}
  foreach reference $references {
    set iterm [tap_iterm $reference]
    lappend anchors [centre [$iterm getInst]]
    dict lappend taken_over $port $iterm
  }
  dict set anchor_of $port $anchors
}

# SPARE CELLS
# The groups by name, each with its tie net, the net on its tie cell's output. A spare cell is
# free while every input sits on its group's tie net and no output has a net.
proc output_iterm_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_fail "[$inst getName] has no output"
}
set groups {}
set group_cells {}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
    continue
  }
  if {[[$inst getMaster] getName] eq $spare_tie_cell} {
    dict set groups $group tie [[output_iterm_of_inst $inst] getNet]
  } else {
    dict lappend group_cells $group $inst
  }
}
dict for {group cells} $group_cells {
  dict set groups $group cells $cells
}
if {[dict size $groups] == 0} {
  flow_fail "the start database holds no spare cells"
}
dict for {group info} $groups {
  if {![dict exists $info tie] || ![dict exists $info cells]} {
    flow_fail "spare group $group lacks its tie cell or its cells"
  }
  set sum_x 0
  set sum_y 0
  foreach inst [dict get $info cells] {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $info cells]]
  dict set groups $group centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc is_free {inst tie} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Free cells of each group and master at the start, for the table
proc free_counts {} {
  set counts {}
  dict for {group info} $::groups {
    foreach inst [dict get $info cells] {
      set key [list $group [[$inst getMaster] getName]]
      if {![dict exists $counts $key]} {
        dict set counts $key 0
      }
      if {[is_free $inst [dict get $info tie]]} {
        dict incr counts $key
      }
    }
  }
  return $counts
}
set free_before [free_counts]

# CHOICE OF CELLS
# Each gate goes to the nearest group, from the group's centre to the mean of the cells that
# the gate joins, that still has a free cell of its master. A gate that joins only other gates
# of the patch waits until they have their cells.
set changed {}
set used {}
set new_nets {}
set cell_of {}
proc changed_net {net} {
  dict set ::changed [$net getName] $net
}
proc gate_anchors {pins} {
  set anchors {}
  dict for {pin wire} $pins {
    if {[dict exists $::anchor_of $wire]} {
      lappend anchors {*}[dict get $::anchor_of $wire]
    }
    dict for {other inst} $::cell_of {
      if {$wire in [dict values [lindex [dict get $::gate_of $other] 2]]} {
        lappend anchors [centre $inst]
      }
    }
  }
  return $anchors
}
set gate_of {}
foreach gate $gates {
  dict set gate_of [lindex $gate 0] $gate
}
set pending $gates
while {[llength $pending] > 0} {
  set waiting {}
  foreach gate $pending {
    lassign $gate name master pins
    set anchors [gate_anchors $pins]
    if {[llength $anchors] == 0} {
      lappend waiting $gate
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $anchors {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set point [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
    set best ""
    dict for {group info} $groups {
      foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $info cells]] {
        if {[[$inst getMaster] getName] eq $master && [is_free $inst [dict get $info tie]]} {
          set far [distance [dict get $info centre] $point]
          if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $inst $far $group]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      flow_fail "no free spare $master is left for gate $name"
    }
    lassign $best inst far group
    set tie [dict get $groups $group tie]
    changed_net $tie

    # The spare's pins leave the tie net for the patch's nets.
    $inst setDoNotTouch 0
    dict for {pin wire} $pins {
      if {![dict exists $net_of $wire]} {
        set net [odb::dbNet_create $block eco21_$wire]
        if {$net eq "NULL"} {
          flow_fail "cannot create the net eco21_$wire"
        }
        dict set net_of $wire $net
        dict set new_nets [$net getName] $net
      }
      set net [dict get $net_of $wire]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        flow_fail "[$inst getName] has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      changed_net $net
    }
    $inst setDoNotTouch 1
    dict set cell_of $name $inst
    set microns_far [expr {$far / double([$block getDbUnitsPerMicron])}]
    lappend used [list $group [$inst getName] $master $name $microns_far]
    puts [format "eco: gate %s (%s) takes %s of group %s, %.1f um from the cells that it joins" \
      $name $master [$inst getName] $group $microns_far]
  }
  if {[llength $waiting] == [llength $pending]} {
    flow_fail "gates [lmap gate $waiting {lindex $gate 0}] join no net of the start database"
  }
  set pending $waiting
}

# Each output takes over its pins, which leave their old nets.
dict for {port iterms} $taken_over {
  if {![dict exists $net_of $port]} {
    flow_fail "no gate of the patch drives $port"
  }
  set net [dict get $net_of $port]
  foreach iterm $iterms {
    changed_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to [$net getName]"
  }
}
dict for {port net} $net_of {
  changed_net $net
}

# HELD LAYERS
# The changed nets are routed again below the held layers, so none of them may have a shape on
# a held layer now.
set held_layer [$tech findLayer $held_from]
if {$held_layer eq "NULL"} {
  flow_fail "no layer $held_from"
}
set held_level [$held_layer getNumber]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set blocked {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [[$via getTopLayer] getNumber]
      set cut_level [expr {$level - 1}]
      if {$cut_level >= $held_level} {
        dict set blocked $name 1
      }
    } elseif {[[$shape getTechLayer] getNumber] >= $held_level} {
      dict set blocked $name 1
    }
  }
}
if {[dict size $blocked] > 0} {
  flow_fail "changed nets with shapes on $held_from or above: [dict keys $blocked]"
}

# OUTPUTS
# The changed nets lose their wires, and the rest is written as it was.
set rerouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
check_supplies
write_def $pnr_dir/7_eco_edit.def

set channel [open $pnr_dir/7_eco_nets.txt w]
puts $channel "# nets that the ECO routes again: the patch's new nets, the nets that gained or lost pins,"
puts $channel "# and the tie nets of the groups used"
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel

set free_after [free_counts]
set channel [open $pnr_dir/7_eco_spares.txt w]
puts $channel "# spare cells that the ECO uses: group, cell, master, patch gate, distance to the cells it joins"
foreach item $used {
  puts $channel [format "used %-3s %-24s %-22s %-6s %6.1f um" {*}$item]
}
puts $channel ""
puts $channel "# free spare cells in each group, before and after the ECO"
puts $channel [format "%-6s %-22s %6s %6s" group master before after]
foreach key [lsort -dictionary [dict keys $free_before]] {
  lassign $key group master
  puts $channel [format "%-6s %-22s %6d %6d" $group $master [dict get $free_before $key] [dict get $free_after $key]]
}
close $channel
puts [format "eco: %d gates on spare cells, %d changed nets (%d new, %d with wires destroyed)" \
  [llength $used] [dict size $changed] [dict size $new_nets] $rerouted]
