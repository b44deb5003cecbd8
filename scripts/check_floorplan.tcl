source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

set def_file $::env(DEF)
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : ""}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "pass: $message"
}

foreach path [list $def_file $tech_lef {*}$cell_lefs {*}$macro_lefs] {
  if {![file exists $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::unit}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# UTILIZATION
# Cells, taps and macros over the core, without fill and decap. After routing the target
# is 52 to 54%. At placement it is the share before repair that the sizing implies: with
# core C, macros M and scan cells A, 0.53 C = 1.13 A + M, so the share is (A + M) / C,
# and we allow half a point below it and one and a half above it for taps, lockup
# latches and the buffers of placement repair.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$stage eq "place"} {
  set scan_area [expr {($core_utilization * $core_area - $macro_area)
                       / (1 + $hold_allowance + $repair_allowance)}]
  set implied [expr {100.0 * ($scan_area + $macro_area) / $core_area}]
  set low [expr {$implied - 0.5}]
  set high [expr {$implied + 1.5}]
} else {
  set low 52.0
  set high 54.0
}
set figure [format "utilization %.2f%% (cells %.1f, macros %.1f, core %.1f um2), range %.2f to %.2f%%" \
  $utilization $cell_area $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
  fail $figure
} else {
  pass $figure
}

# OUTLINE
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $core_aspect - 1) > 0.01} {
  fail [format "die aspect %.4f, target %.2f within 1%%" $aspect $core_aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
}

# THERMAL KEEP-OUT
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height * $keepout_center_y_share}]
set tolerance 0.01
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box getDX]] - $keepout_size) < $tolerance
      && abs([um [$box getDY]] - $keepout_size) < $tolerance
      && abs([um [expr {[$box xMin] + [$box xMax]}]] / 2 - $centre_x) < $tolerance
      && abs([um [expr {[$box yMin] + [$box yMax]}]] / 2 - $centre_y) < $tolerance} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fail [format "no %.1f um placement blockage centred at (%.3f, %.3f)" $keepout_size $centre_x $centre_y]
} else {
  proc overlaps {box} {
    set k $::keepout
    return [expr {[$box xMin] < [$k xMax] && [$box xMax] > [$k xMin]
                  && [$box yMin] < [$k yMax] && [$box yMax] > [$k yMin]}]
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
        && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer $keepout_route_layers {
    if {$layer ni $covered} {
      fail "keep-out has no routing blockage on $layer"
    }
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox]]} {
      incr inside
    }
  }
  set low_layers {}
  foreach layer $keepout_route_layers {
    lappend low_layers $layer
    lappend low_layers V[string range $layer 1 end]
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in $keepout_route_layers && [overlaps $box]} {
          incr wires
        }
      }
    }
  }
  if {$inside > 0 || $wires > 0} {
    fail "keep-out holds $inside instances and $wires supply shapes below M6"
  } else {
    pass "keep-out in place, with no cell and no supply shape below M6"
  }
}

# TAPS
# Every cell lies within 30 um of a tap in its own row, which covers both of its wells.
set tap_reach 30.0
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $entry
  } else {
    lappend cells $entry
  }
}
foreach entry $taps {
  lappend taps_in_row([lindex $entry 0]) [lindex $entry 1]
}
set far 0
set worst 0.0
foreach entry $cells {
  lassign $entry row x
  set nearest 1e9
  if {[info exists taps_in_row($row)]} {
    foreach tap_x $taps_in_row($row) {
      set nearest [expr {min($nearest, abs($tap_x - $x))}]
    }
  }
  set worst [expr {max($worst, [um $nearest])}]
  if {[um $nearest] > $tap_reach} {
    incr far
  }
}
if {[llength $taps] == 0 || $far > 0} {
  fail [format "%d cells farther than %.0f um from a tap in their row (%d taps)" $far $tap_reach [llength $taps]]
} else {
  pass [format "%d taps, every cell within %.1f um of one" [llength $taps] $worst]
}

# PINS BY INTERFACE
set middle [expr {$die_width / 2}]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distances [list north [expr {$die_height - $y}] south $y west $x east [expr {$die_width - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set half [expr {$x < $middle ? "west" : "east"}]

  if {[regexp {^lnk_in_} $name]} {
    set expected {north west}
  } elseif {[regexp {^lnk_out_} $name]} {
    set expected {north east}
  } elseif {[regexp {^dfi_(rddata|wrdata)\[(\d+)\]$} $name -> bus bit]} {
    set expected [list south [expr {$bit < 320 ? "west" : "east"}]]
  } elseif {[regexp {^dfi_(rddata_valid|wrdata_en)\[(\d+)\]$} $name -> bus sub]} {
    set expected [list south [expr {$sub == 0 ? "west" : "east"}]]
  } elseif {[regexp {^(sch_|ahb_|scan_|test_|clk_|rst_)} $name]} {
    set expected {west any}
  } else {
    lappend wrong "$name has no interface"
    continue
  }
  lassign $expected want_side want_half
  set want_layers [expr {$want_side eq "west" ? [list $pin_layer_we] : [list $pin_layer_ns]}]
  if {$side ne $want_side || ($want_half ne "any" && $half ne $want_half) || $layer ni $want_layers} {
    lappend wrong "$name on $side/$half $layer"
  }
}
if {[llength $wrong] > 0} {
  fail "[llength $wrong] pins off their side: [lrange $wrong 0 9]"
} else {
  pass "pins on their sides and layers"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rows {}
set west_edge 1e9
set east_edge -1e9
set bad {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lappend rows [$box yMin]
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[string match u_write_queue* $name]} {
    if {[$inst getOrient] ne "R0" || $centre > $middle} {
      lappend bad "$name [$inst getOrient] at x $centre"
    }
    set east_edge [expr {max($east_edge, [$box xMax])}]
  } elseif {[string match u_read_queue* $name]} {
    if {[$inst getOrient] ne "MX" || $centre < $middle} {
      lappend bad "$name [$inst getOrient] at x $centre"
    }
    set west_edge [expr {min($west_edge, [$box xMin])}]
  } else {
    lappend bad "$name in no queue"
  }
}
set rows [lsort -unique $rows]
set band [expr {[um [$core yMax]] - [um [lindex $rows 0]] - [um [[[lindex $macros 0] getMaster] getHeight]]}]
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not 9"
} elseif {[llength $bad] > 0} {
  fail "macros out of place or orientation: $bad"
} elseif {[llength $rows] != 1} {
  fail "macros in [llength $rows] rows"
} elseif {$west_edge <= $east_edge} {
  fail "no gap between the write and read queue macros"
} elseif {abs($band - $link_band) > 0.27} {
  fail [format "link band %.2f um above the macros, set %.2f" $band $link_band]
} else {
  pass [format "9 macros in one row, write queue R0 west, read queue MX east, link band %.2f um" $band]
}

# SCAN CHAINS
if {$chain_file eq "" || ![file exists $chain_file]} {
  fail "no chain file"
} else {
  array set chain_domains {}
  array set chain_flops {}
  array set seen {}
  array set last {}
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      fail "unparsed chain line: $line"
      continue
    }
    lassign $line chain domain position inst kind
    if {![info exists chain_domains($chain)]} {
      set chain_domains($chain) {}
      set chain_flops($chain) 0
    }
    if {$domain ni $chain_domains($chain)} {
      lappend chain_domains($chain) $domain
    }
    set last($chain) $inst
    if {$kind eq "flop"} {
      incr chain_flops($chain)
      incr seen($inst)
    }
  }
  close $channel
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set problems {}
  foreach chain [array names chain_flops] {
    if {$chain_flops($chain) > $scan_chain_max} {
      lappend problems "chain $chain has $chain_flops($chain) flops"
    }
    if {[llength $chain_domains($chain)] != 1} {
      lappend problems "chain $chain spans $chain_domains($chain)"
    }
    if {[string match *${sync_first_stage}* $last($chain)]} {
      lappend problems "chain $chain ends on $last($chain)"
    }
  }
  foreach inst [array names seen] {
    if {$seen($inst) > 1} {
      lappend problems "$inst on $seen($inst) chains"
    }
  }
  if {[array size chain_flops] != $scan_chain_count} {
    lappend problems "[array size chain_flops] chains, not $scan_chain_count"
  }
  if {[array size seen] != $scan_flops} {
    lappend problems "[array size seen] flops on chains, $scan_flops scan flops placed"
  }
  if {[llength $problems] > 0} {
    fail "scan chains: [lrange $problems 0 9]"
  } else {
    set lengths [lmap chain [lsort -integer [array names chain_flops]] {set chain_flops($chain)}]
    pass "$scan_chain_count chains of one domain each, longest [tcl::mathfunc::max {*}$lengths] flops"
  }
}

# ROUTING LAYERS
if {$route_bottom_layer ne "M1" || $route_top_layer ne "M7"
    || ![regexp {^M(\d)-M(\d)$} $signal_layers -> low_signal high_signal]
    || $low_signal < 1 || $high_signal != 7} {
  fail "routing layers $route_bottom_layer to $route_top_layer, signals $signal_layers; M1 to M7 wanted"
} else {
  pass "routing on M1 to M7, signals on $signal_layers"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
