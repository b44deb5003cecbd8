# STAGE REPORTS

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst slack, negative total and failing count of each path group, on one side and in the
# given scenes.
proc timing_table {side scenes} {
  set rows {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -scenes $scenes \
                 -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set worst inf
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [expr {[$path slack] * 1e12}]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend rows [list [string map {" " _} $group] $worst $total $failing [llength $paths]]
  }
  return $rows
}

proc write_timing_table {channel title side scenes} {
  puts $channel $title
  puts $channel [format "%-16s %10s %10s %8s %9s" group wns_ps tns_ps failing endpoints]
  foreach row [timing_table $side $scenes] {
    lassign $row group worst total failing count
    puts $channel [format "%-16s %10.1f %10.1f %8d %9d" $group $worst $total $failing $count]
  }
  puts $channel ""
}

# Registers that a port reaches or that reach a port, test controls aside, as in the
# functional mode.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {test_mode scan_en test_clk}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

# Rising arrival of a clock at a pin, midway between early and late as sign-off takes it.
# The pin's own properties would mix in other clocks and data through the clock muxes.
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    flow_fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Arrival and slew at each register clock pin of a clock, clock gates and macros aside
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]
        || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    dict set found [get_full_name $cell] [list [clock_arrival $pin $clock] \
                                             [get_property $pin slew_max_rise]]
  }
  return $found
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property [get_property $pin liberty_port] is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc functional_clock {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set found {}
  foreach clock $clocks {
    if {$clock in $::functional_clocks} {
      lappend found $clock
    }
  }
  if {[llength $found] != 1} {
    flow_fail "[get_full_name $pin] is on [llength $found] functional clocks"
  }
  return [lindex $found 0]
}

# Insertion delay, spread and slew of each clock's registers, the worst port register
# against the mean, and each memory clock pin.
proc write_clock_table {channel clocks} {
  set port_cells [port_registers]
  puts $channel [format "%-10s %6s %9s %9s %9s %9s %9s %8s" \
    clock regs mean_ps min_ps max_ps spread_ps port_ps slew_ps]
  foreach clock $clocks {
    set arrivals [register_arrivals $clock]
    set times {}
    set slews {}
    dict for {cell item} $arrivals {
      lappend times [lindex $item 0]
      lappend slews [lindex $item 1]
    }
    set average [mean $times]
    set port_offset 0.0
    dict for {cell item} $arrivals {
      if {[dict exists $port_cells $cell]} {
        set offset [expr {[lindex $item 0] - $average}]
        if {abs($offset) > abs($port_offset)} {
          set port_offset $offset
        }
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %8.1f" $clock [llength $times] \
      $average $low $high [expr {$high - $low}] $port_offset [tcl::mathfunc::max {*}$slews]]
  }
  puts $channel ""
  puts $channel [format "%-40s %-10s %9s %8s" memory_clock_pin clock arrival_ps slew_ps]
  foreach pin [memory_clock_pins] {
    set clock ""
    foreach item [get_property $pin clocks] {
      if {[get_name $item] in $clocks} {
        set clock [get_name $item]
        break
      }
    }
    puts $channel [format "%-40s %-10s %9.1f %8.1f" [get_full_name $pin] $clock \
      [clock_arrival $pin $clock] [get_property $pin slew_max_rise]]
  }
  puts $channel ""
}

# Standard-cell area and utilization (cells, taps and macros over the core), the share of
# each threshold voltage in the cell count, and the area of the hold cells. Taps and fill
# count in neither share.
proc write_cell_table {channel hold_prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set flavours {R 0 L 0 SL 0}
  set counted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set name [$master getName]
    if {[regexp {^TAPCELL} $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${hold_prefix}* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr flavours $flavour
      incr counted
    }
  }
  puts $channel [format "%-22s %12.1f" standard_cell_um2 $cell_area]
  puts $channel [format "%-22s %12.1f" macro_um2 $macro_area]
  puts $channel [format "%-22s %12.1f" core_um2 $core_area]
  puts $channel [format "%-22s %11.1f%%" utilization \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $channel [format "%-22s %12d" cells $counted]
  puts $channel [format "%-22s %12d %8.2f%%" hold_cells $hold_cells [expr {100 * $hold_area / $cell_area}]]
  dict for {flavour count} $flavours {
    puts $channel [format "%-22s %12d %8.2f%%" ${flavour}VT_cells $count [expr {100.0 * $count / $counted}]]
  }
  puts $channel ""
}

# Worst setup paths of each group at the first corner, and worst hold paths at each corner
proc write_path_reports {path} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 3 \
    -format full_clock_expanded -fields {slew capacitance fanout} > $path
  foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 3 \
      -format full_clock_expanded -fields {slew capacitance fanout} >> $path
  }
}
