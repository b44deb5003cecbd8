source flow/settings.tcl
source flow/checks.tcl

foreach lib [concat $liberty_files $macro_liberty_files] {
  read_liberty $lib
}
read_db $pnr_dir/3_gpl.odb
read_checked_sdc $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock gate, if any, above a flop: buffers and inverters are passed, the gate's
# instance names the branch, and anything else ends the tree's gated part.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return root
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return root
    }
    set net [[lindex [lmap iterm [$cell getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getNet]
  }
  return root
}

proc centre {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# DOMAINS
# Each scan flop belongs to the one clock that reaches it in functional mode.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set total [llength $scan_flops]

foreach {domain clock} $scan_domains {
  set members($domain) {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[info exists domain_of($inst)]} {
        flow_fail "[$inst getName] is clocked from $domain_of($inst) and $domain"
      }
      set domain_of($inst) $domain
      lappend members($domain) $inst
    }
  }
}
foreach inst $scan_flops {
  if {![info exists domain_of($inst)]} {
    flow_fail "scan flop [$inst getName] is in no clock domain"
  }
}

# CHAINS PER DOMAIN
# Each domain first gets the chains that its flops need at the length limit, then the
# rest go one at a time to the domain with the longest chains.
set domains {}
set assigned 0
foreach {domain clock} $scan_domains {
  set count [llength $members($domain)]
  if {$count > 0} {
    lappend domains $domain
    set chains($domain) [expr {max(1, ($count + $scan_chain_max - 1) / $scan_chain_max)}]
    incr assigned $chains($domain)
  }
}
if {$assigned > $scan_chain_count} {
  flow_fail "$total flops need $assigned chains of at most $scan_chain_max"
}
while {$assigned < $scan_chain_count} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {double([llength $members($domain)]) / $chains($domain)
        > double([llength $members($longest)]) / $chains($longest)} {
      set longest $domain
    }
  }
  incr chains($longest)
  incr assigned
}

# ORDER
# A domain is cut into vertical slices of equal count, one per chain. Inside a chain the
# flops go branch by branch, so that a lockup latch is needed only between branches,
# and each branch runs in a serpentine over bands of rows.
set band [dbu 5.4]
set chain_list {}
foreach domain $domains {
  set by_x [lsort -integer -index 1 [lmap inst $members($domain) {
    list $inst [lindex [centre $inst] 0]
  }]]
  set count [llength $by_x]
  for {set chain 0} {$chain < $chains($domain)} {incr chain} {
    set first [expr {$chain * $count / $chains($domain)}]
    set last [expr {($chain + 1) * $count / $chains($domain) - 1}]
    set slice [lmap item [lrange $by_x $first $last] {lindex $item 0}]

    array unset branch_members
    foreach inst $slice {
      lappend branch_members([clock_branch $inst]) $inst
    }
    set branches [lsort -integer -index 1 [lmap branch [array names branch_members] {
      set sum 0
      foreach inst $branch_members($branch) {
        incr sum [lindex [centre $inst] 1]
      }
      list $branch [expr {$sum / [llength $branch_members($branch)]}]
    }]]

    set order {}
    foreach item $branches {
      set branch [lindex $item 0]
      set keyed [lmap inst $branch_members($branch) {
        lassign [centre $inst] x y
        set row_band [expr {$y / $band}]
        list $inst $row_band [expr {$row_band % 2 ? -$x : $x}]
      }]
      set sorted [lsort -integer -index 2 $keyed]
      set sorted [lsort -integer -index 1 $sorted]
      set branch_order [lmap entry $sorted {lindex $entry 0}]

      # A synchronizer's first stage must feed a flop of its own branch, never a lockup latch
      # or a scan output, so a branch must not end on one: the last flop of the branch that
      # is no first stage moves to the end.
      if {[string match *${sync_first_stage}* [[lindex $branch_order end] getName]]} {
        set moved 0
        for {set i [expr {[llength $branch_order] - 2}]} {$i >= 0} {incr i -1} {
          set inst [lindex $branch_order $i]
          if {![string match *${sync_first_stage}* [$inst getName]]} {
            set branch_order [linsert [lreplace $branch_order $i $i] end $inst]
            set moved 1
            break
          }
        }
        if {!$moved} {
          flow_fail "a branch of chain $domain/$chain can only end on a synchronizer"
        }
      }
      foreach inst $branch_order {
        lappend order [list $inst $branch]
      }
    }
    lappend chain_list [list $domain $order]
  }
}

# STITCHING
# SDFH has QN only, so the chain inverts at each stage.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, through a port buffer or straight from a tie cell.
proc drive_port {name source} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [port_net $name]
  set driver [output_iterm $net]
  if {$driver eq "NULL"} {
    $bterm disconnect
    $bterm connect $source
    return
  }
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  if {[string match TIE* $master]} {
    $bterm disconnect
    $bterm connect $source
  } elseif {[string match BUF* $master]} {
    set input [lindex [lmap iterm [$cell getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    $input disconnect
    $input connect $source
  } else {
    flow_fail "$name is driven by $master, not a tie"
  }
}

set lockup_master [$db findMaster $lockup_cell]
set scan_out_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [port_net test_mode]
set chain_file [open $pnr_dir/scan_chains.txt w]
puts $chain_file "# scan_in\[chain\] feeds position 0 and the last QN drives scan_out\[chain\]"
puts $chain_file "# every flop inverts what it shifts (QN only), a lockup latch does not"
puts $chain_file "# chain domain position instance kind"
set lockups 0
set index 0
foreach item $chain_list {
  lassign $item domain order
  set previous_net [port_net "scan_in\[$index\]"]
  set previous_branch ""
  set previous_inst ""
  set position 0
  foreach entry $order {
    lassign $entry inst branch
    if {$previous_inst ne "" && $branch ne $previous_branch} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $chain_file "$index $domain $position [string map {\\ {}} [$latch getName]] lockup"
      incr position
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    puts $chain_file "$index $domain $position [string map {\\ {}} [$inst getName]] flop"
    incr position
    set previous_net [[$inst findITerm QN] getNet]
    set previous_branch $branch
    set previous_inst $inst
  }
  # The scan output is gated by test_mode, so that it stays low in functional operation
  # and the functional mode needs no budget for it.
  set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm Y] connect $gated_net
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  drive_port "scan_out\[$index\]" $gated_net
  puts [format "chain %2d %-5s %4d flops" $index $domain [llength $order]]
  incr index
}
close $chain_file

# Tie cells that fed only the scan outputs
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect

# Every scan flop is on exactly one chain, and no SI still takes its own QN.
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    flow_fail "[$inst getName] is not stitched"
  }
  incr stitched
}
puts "scan stitch: $stitched flops in $index chains, $lockups lockup latches"
check_supplies

write_db $pnr_dir/3_stitch.odb
