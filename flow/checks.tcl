# FLOW CHECKS
# Each check stops the stage with a non-zero exit, so that no later stage starts from a
# floorplan or constraint set that is known to be wrong.

proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  exit 1
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Reads the constraints with every object query watched. A query without -quiet that
# finds nothing fails the stage, because the command around it then constrains nothing.
proc read_checked_sdc {path} {
  set ::sdc_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands unchecked_$query] eq ""} {
      rename $query unchecked_$query
    }
    proc $query {args} [string map [list QUERY $query] {
      set found [unchecked_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }

  read_sdc $path

  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename unchecked_$query $query
  }
  if {[llength $::sdc_misses] > 0} {
    foreach miss $::sdc_misses {
      puts "no match: $miss"
    }
    flow_fail "[llength $::sdc_misses] constraint queries in $path match nothing"
  }
}

# Every register data pin and output port must be timed. The report of this one check
# is empty when all are, and any other endpoint in it fails the stage. An input port that
# drives nothing is no endpoint, but some timers list it once its delay counts from a
# reference pin, so such ports are passed over.
proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  if {![file exists $report]} {
    flow_fail "no report from check_setup"
  }
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} {
    return
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|INFO) } $line]} {
      puts $line
    } else {
      lappend lines $line
    }
  }
  if {[llength $lines] == 0} {
    return
  }
  if {![regexp -nocase {(\d+) unconstrained endpoint} [lindex $lines 0] -> count]
      || $count != [llength $lines] - 1} {
    puts $text
    flow_fail "unreadable report from check_setup (see $report)"
  }
  set block [ord::get_db_block]
  set endpoints {}
  foreach line [lrange $lines 1 end] {
    set bterm [$block findBTerm [string trim $line]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"
        || ([$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0)} {
      lappend endpoints [string trim $line]
    }
  }
  if {[llength $endpoints] > 0} {
    puts $text
    flow_fail "[llength $endpoints] unconstrained endpoints (see $report)"
  }
  puts "check_setup: $count input ports that drive nothing left out"
}

# Macros must be placed and fixed, on the manufacturing grid and the rows, inside the
# core, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set row_origin [lindex [$row getOrigin] 1]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    flow_fail "no macro in the design"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    if {([$box yMin] - $row_origin) % $row_height} {
      flow_fail "macro $name is not on a row boundary"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        flow_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] placed, fixed, on grid, inside the core, no overlap"
}

# Every supply pin of every instance must be on a supply net, and each supply net must
# form one connected grid that reaches its pins.
# Each memory on the M5 pitch, as the one-row arrangement places it, so that its pins meet M5
# tracks, and clear of the thermal keep-out with its halo
proc check_macro_places {keepout} {
  set step [dbu 0.432]
  set halo [dbu $::macro_halo]
  lassign $keepout x1 y1 x2 y2
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] % $step} {
      flow_fail "macro [$inst getName] is off the M5 pitch"
    }
    if {[$box xMin] - $halo < $x2 && [$box xMax] + $halo > $x1
        && [$box yMin] - $halo < $y2 && [$box yMax] + $halo > $y1} {
      flow_fail "macro [$inst getName] or its halo overlaps the thermal keep-out"
    }
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are not on a supply net"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {[catch {check_power_grid -net [$net getName] -floorplanning} result] || $result == 0} {
        flow_fail "supply net [$net getName] is not one connected grid"
      }
    }
  }
}

# Static IR drop of one supply net, from the voltage of each pin, as a share of the supply.
proc check_ir_drop {net voltage_file supply limit_pct} {
  if {![file exists $voltage_file]} {
    flow_fail "no voltage file for $net"
  }
  set channel [open $voltage_file]
  gets $channel
  set worst 0.0
  set pins 0
  while {[gets $channel line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {$net eq "VSS"} {
      set drop $voltage
    } else {
      set drop [expr {$supply - $voltage}]
    }
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $channel
  if {$pins == 0} {
    flow_fail "no pins in the voltage file of $net"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "IR drop %s: %.2f%% (%.1f mV) over %d pins, limit %.1f%%" \
    $net $percent [expr {1000 * $worst}] $pins $limit_pct]
  if {$percent > $limit_pct} {
    flow_fail [format "IR drop on %s is %.2f%%, over %.1f%%" $net $percent $limit_pct]
  }
  return $percent
}

# The thermal keep-out holds no cell, its routing blockages are in place on every layer
# below M6, and once routed no wire or via of any net reaches into it on those layers.
proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Layer of a wire segment, or the lower layer of a via, of a signal or a supply wire
proc shape_layer {shape special} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [expr {$special ? [$shape getBlockVia] : [$shape getVia]}]
  }
  return [[$via getBottomLayer] getName]
}

proc check_keepout {} {
  set block [ord::get_db_block]
  set size [dbu $::keepout_size]
  set area ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == $size && [$box getDY] == $size} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$area eq ""} {
    flow_fail "no placement blockage of the thermal keep-out"
  }
  lassign $area x1 y1 x2 y2

  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer $::keepout_route_layers {
    if {$layer ni $covered} {
      flow_fail "the keep-out has no routing blockage on $layer"
    }
  }

  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $area]} {
      flow_fail "[$inst getName] lies in the keep-out"
    }
  }

  set shapes 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [overlaps [$wire getBBox] $area]} {
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[shape_layer $shape 0] in $::keepout_route_layers && [overlaps $shape $area]} {
          incr shapes
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[shape_layer $box 1] in $::keepout_route_layers && [overlaps $box $area]} {
          incr shapes
        }
      }
    }
  }
  if {$shapes > 0} {
    flow_fail "$shapes wire and via shapes below M6 lie in the keep-out"
  }
  puts "keep-out: no cell, blockages on [join $::keepout_route_layers {, }], nothing routed below M6"
}

# Markers in a report of the router's checker, one "violation type" entry each. A report
# with text but no entry is not read as clean.
proc count_markers {report} {
  if {![file exists $report]} {
    flow_fail "no report from the design rule check"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    flow_fail "unreadable report of the design rule check ($report)"
  }
  return $markers
}
