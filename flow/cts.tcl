source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
read_db $pnr_dir/3_place.odb
read_checked_sdc $sdc_func
check_constrained $pnr_dir/4_cts_check_setup.txt

source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]

# PORT BUFFERS
# Sign-off asks for a buffer at every port. buffer_ports leaves out the clock inputs and the
# inputs under case analysis, which get theirs by hand.
buffer_ports
foreach port [all_inputs] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || [llength $loads] == 1
      && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $tree_delay_buffer -net [sta::db_to_sta_net $net] \
    -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_buffer
}
detailed_placement

# CLOCK ROOTS
# Each tree starts at its clock mux, the cell that both the functional clock and test_clk
# reach through their port buffers. The nets up to the muxes are left out, or the tree
# builder buffers them as well.
proc behind_port_buffer {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  return [list $port_net [[$buffer getFirstOutput] getNet]]
}

proc loads_of {net} {
  return [lsort -unique [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
  }]]
}

lassign [behind_port_buffer test_clk] port_net test_net
set skipped [list [$port_net getName] [$test_net getName]]
set muxes_of {}
foreach clock $functional_clocks {
  lassign [behind_port_buffer [get_name [get_property [get_clocks $clock] sources]]] port_net clock_net
  lappend skipped [$port_net getName] [$clock_net getName]
  set muxes [loads_of $clock_net]
  if {[llength $muxes] != 1} {
    flow_fail "$clock reaches [llength $muxes] cells, not one clock mux"
  }
  set mux [lindex $muxes 0]
  if {$mux ni [loads_of $test_net]} {
    flow_fail "the cell at $clock, [$mux getName], is not on test_clk"
  }
  dict set muxes_of $clock $mux
  puts "root of $clock: [$mux getName] ([[$mux getMaster] getName])"
}
set_cts_config -skip_nets $skipped

# MEMORY CLOCK PINS
# The memories are taken off the queue ports' clock gates while the tree is built, so that
# the builder neither balances them against the registers nor gives them a tree of their own.
set memory_groups {}
foreach pin [memory_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend memory_groups [[$iterm getNet] getName] $iterm
  $iterm disconnect
}
puts "memory clock pins: [llength [memory_clock_pins]] on [dict size $memory_groups] clock gates"

if {[from_env LOW_POWER 0]} {
  source flow/gates_at_banks.tcl
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
report_cts -out_file $pnr_dir/4_cts_tree.txt

# Nets of a tree from the net at its root down to the sinks, each with its count of sinks;
# with gates 0, the walk stops at the clock gates.
proc tree_nets {root_net {gates 1}} {
  set buffers [concat $::clock_buffers $::clock_root_buffer $::tree_delay_buffer $::memory_clock_buffer]
  set nets {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $buffers} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {$gates} {
          lappend queue [[$inst getFirstOutput] getNet]
        }
      } else {
        incr sinks
      }
    }
    lappend nets [list $net $sinks]
  }
  return $nets
}

# TRUNK RULE
# Nets that reach no register or memory run on the trunk layers at double spacing.
# The rule goes on right after the tree, since it speeds the trunks that the steps below
# time, and again at the end for their new nets.
set trunk_layers [string map {- :} $clock_trunk_layers]
create_ndr -name clock_trunk -width [list $trunk_layers [dict get $clock_trunk_rule width]] \
  -spacing [list $trunk_layers [dict get $clock_trunk_rule spacing]]

proc apply_trunk_rule {} {
  set trunks 0
  set leaves 0
  dict for {clock mux} $::muxes_of {
    foreach item [tree_nets [[$mux getFirstOutput] getNet]] {
      lassign $item net sinks
      if {$sinks == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
      } else {
        incr leaves
      }
    }
  }
  puts "clock nets: $trunks trunks, $leaves leaves"
}

apply_trunk_rule

# Mean arrival of each domain's registers, from fresh estimates
proc domain_means {} {
  estimate_parasitics -placement
  set means {}
  foreach clock $::functional_clocks {
    set times {}
    dict for {cell item} [register_arrivals $clock] {
      lappend times [lindex $item 0]
    }
    dict set means $clock [mean $times]
  }
  return $means
}

# TREE BALANCE
# In capture mode the three trees carry test_clk, so every crossing is timed between them.
# The faster trees get delay buffers at their roots until their mean arrivals meet the
# slowest, which costs a few buffers where the crossings would take hold cells by the
# hundred. The memories' taps below hang on these chains, and the trees are balanced once
# more after them.
proc balance_roots {} {
  set means [domain_means]
  set slowest [tcl::mathfunc::max {*}[dict values $means]]
  foreach clock $::functional_clocks {
    set mux [dict get $::muxes_of $clock]
    set location [lmap value [$mux getLocation] {microns $value}]
    set added 0
    while {1} {
      set before [dict get $means $clock]
      if {$slowest - $before <= 0} {
        break
      }
      set buffer [insert_buffer -buffer_cell $::tree_delay_buffer \
                    -net [sta::db_to_sta_net [[$mux getFirstOutput] getNet]] \
                    -location $location -buffer_name clock_delay -net_name clock_delay]
      set means [domain_means]
      set after [dict get $means $clock]
      if {$after - $slowest > $slowest - $before} {
        remove_buffers [list $buffer]
        set means [domain_means]
        break
      }
      incr added
    }
    puts [format "%s: mean arrival %.1f ps after %d more root delay buffers" $clock \
      [dict get $means $clock] $added]
  }
}

balance_roots

# MEMORY CLOCKS
# Each gate moves to the centre of its memory pins and drives them through one buffer there.
# Registers that share the gate lose their tree buffers and are driven through a second
# buffer beside it, so that the gate drives no long wire and they are not a stage later.
set memory_gates {}
dict for {net_name iterms} $memory_groups {
  set net [$block findNet $net_name]
  set gate [[$net getFirstOutput] getInst]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  $gate setLocation {*}$centre
  set location [lmap value $centre {microns $value}]

  set tree_buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ni $iterms
        && [[[$iterm getInst] getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
      lappend tree_buffers [sta::db_to_sta_inst [$iterm getInst]]
    }
  }
  if {[llength $tree_buffers] > 0} {
    remove_buffers $tree_buffers
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ni $iterms} {
      lappend registers [sta::db_to_sta_pin $iterm]
    }
  }
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
    -location $location -buffer_name memory_clock -net_name memory_clock
  if {[llength $registers] > 0} {
    insert_buffer -buffer_cell $memory_tap_buffer -load_pins $registers -location $location \
      -buffer_name clock_branch -net_name clock_branch
  }
  lappend memory_gates [list $gate [expr {[llength $registers] > 0}]]
}

# Each gate is then fed by a tap buffer from its domain's tree, on the first net of the trunk
# or, if that is too late, on a net nearer the clock mux, but never on the mux's own output,
# which would slow the whole tree. Delay buffers go in front of the gate until its memories
# arrive at the domain's mean less the advance, so that their inputs need few hold cells. A
# gate that also clocks registers is timed for them instead, since they are port registers,
# and its memories then come a little earlier than they.
proc trunk_root {mux} {
  set net [[$mux getFirstOutput] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
}

# Mean arrival at the clock pins of the memories, or of the registers, behind the pins
proc sink_mean {pins domain memories} {
  set times {}
  foreach pin [get_fanout -from $pins -endpoints_only] {
    set macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
    if {$macro == $memories && [get_property [get_property $pin liberty_port] is_clock]} {
      lappend times [clock_arrival $pin $domain]
    }
  }
  return [mean $times]
}

# Delay buffers in front of the pins until the mean arrival of their sinks reaches the aim;
# a buffer that overshoots by more than the gap it closes is taken out again.
proc delay_to_aim {pins domain memories aim_offset location} {
  set added 0
  while {1} {
    set aim [expr {[dict get [domain_means] $domain] + $aim_offset}]
    set before [sink_mean $pins $domain $memories]
    if {$aim - $before <= 0} {
      break
    }
    set buffer [insert_buffer -buffer_cell $::tree_delay_buffer -load_pins $pins -location $location \
                  -buffer_name clock_delay -net_name clock_delay]
    estimate_parasitics -placement
    set after [sink_mean $pins $domain $memories]
    if {$after - $aim > $aim - $before} {
      remove_buffers [list $buffer]
      break
    }
    set pins [list [sta::db_to_sta_pin [[sta::sta_to_db_inst $buffer] getFirstInput]]]
    incr added
  }
  estimate_parasitics -placement
  return $added
}

foreach item $memory_gates {
  lassign $item gate with_registers
  set clock_iterm [$gate findITerm CLK]
  set gate_pin [sta::db_to_sta_pin $clock_iterm]
  set domain [functional_clock $gate_pin]
  set mux [dict get $muxes_of $domain]
  set memories [expr {!$with_registers}]
  set offset [expr {$with_registers ? 0 : -$memory_clock_advance}]

  set net [trunk_root $mux]
  set tap [insert_buffer -buffer_cell $memory_tap_buffer -load_pins [list $gate_pin] \
             -location [lmap value [[[$net getFirstOutput] getInst] getLocation] {microns $value}] \
             -buffer_name memory_clock_tap -net_name memory_clock_tap]
  set tap_input [[sta::sta_to_db_inst $tap] getFirstInput]
  $tap_input disconnect
  $tap_input connect $net
  while {[[[[$net getFirstOutput] getInst] getFirstInput] getNet] ne [[$mux getFirstOutput] getNet]} {
    if {[sink_mean [list $gate_pin] $domain $memories] <= [dict get [domain_means] $domain] + $offset} {
      break
    }
    set net [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
    $tap_input disconnect
    $tap_input connect $net
    [sta::sta_to_db_inst $tap] setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  }
  set added [delay_to_aim [list $gate_pin] $domain $memories $offset \
               [lmap value [$gate getLocation] {microns $value}]]

  set message [format "%s (%s): memories at %.1f ps" [$gate getName] $domain \
                 [sink_mean [list $gate_pin] $domain 1]]
  if {$with_registers} {
    append message [format ", registers at %.1f ps" [sink_mean [list $gate_pin] $domain 0]]
  }
  puts "$message, $added delay buffers, tap on [$net getName]"
}

balance_roots

apply_trunk_rule

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supplies

write_db $pnr_dir/4_cts.odb

# REPORTS AT SS
estimate_parasitics -placement
set report [open $pnr_dir/4_cts_clocks.txt w]
write_clock_table $report $functional_clocks
close $report
report_clock_skew > $pnr_dir/4_cts_skew.txt
report_clock_latency >> $pnr_dir/4_cts_skew.txt
