# PINS BY INTERFACE

# Spreads the named ports evenly over one stretch of an edge, each on a track of the layer.
proc place_edge_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [dbu $from]
  set high [dbu $to]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {$count > [llength $usable]} {
    flow_fail "$count pins do not fit on the $edge edge between $from and $to um"
  }

  set step [expr {double([llength $usable]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [microns [lindex $usable [expr {int(($i + 0.5) * $step)}]]]
    switch $edge {
      north { set location [list $track [microns [$die yMax]]] }
      south { set location [list $track [microns [$die yMin]]] }
      west { set location [list [microns [$die xMin]] $track] }
      east { set location [list [microns [$die xMax]] $track] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc require_port {name} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    flow_fail "port $name is missing"
  }
  return $name
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set west_end [microns [$core xMin]]
set east_end [microns [$core xMax]]
set half_gap 1.0

# Host link ingress, byte by byte with its enable, on the west half of the north edge
set names [port_names {lnk_in_[a-z]*}]
set names [lsearch -all -inline -not -regexp $names {^lnk_in_(data|be)\[}]
set bytes [llength [port_names {lnk_in_be*}]]
for {set byte 0} {$byte < $bytes} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names [require_port "lnk_in_data\[[expr {8 * $byte + $bit}]\]"]
  }
  lappend names [require_port "lnk_in_be\[$byte\]"]
}
place_edge_pins $names north $pin_layer_ns $west_end [expr {$middle - $half_gap}]

# Host link egress on the east half of the north edge
set names [lsearch -all -inline -not -regexp [port_names {lnk_out_*}] {^lnk_out_data\[}]
set names [concat $names [port_names {lnk_out_data*}]]
place_edge_pins $names north $pin_layer_ns [expr {$middle + $half_gap}] $east_end

# DFI on the south edge, a subchannel on each half. Device d of subchannel s carries bits
# 320s + 40b + 4d + 3 to 320s + 40b + 4d in each beat b, and its read and write bits sit
# side by side, in device order from west to east.
set beats 8
set devices 10
foreach subchannel {0 1} {
  set names [list [require_port "dfi_rddata_valid\[$subchannel\]"] \
                  [require_port "dfi_wrdata_en\[$subchannel\]"]]
  for {set device 0} {$device < $devices} {incr device} {
    foreach bus {dfi_rddata dfi_wrdata} {
      for {set beat 0} {$beat < $beats} {incr beat} {
        for {set bit 0} {$bit < 4} {incr bit} {
          set index [expr {320 * $subchannel + 40 * $beat + 4 * $device + $bit}]
          lappend names [require_port "$bus\[$index\]"]
        }
      }
    }
  }
  if {$subchannel == 0} {
    place_edge_pins $names south $pin_layer_ns $west_end [expr {$middle - $half_gap}]
  } else {
    place_edge_pins $names south $pin_layer_ns [expr {$middle + $half_gap}] $east_end
  }
}

# Clocks, resets, test, scheduler and AHB on the west edge, from north to south
set names {}
foreach pattern {clk_* test_clk rst_* test_mode scan_en scan_in* scan_out* sch_* ahb_*} {
  foreach name [port_names $pattern] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
set names [lreverse $names]
place_edge_pins $names west $pin_layer_we [microns [$core yMin]] [microns [$core yMax]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow_fail "ports without a pin: [lrange $unplaced 0 9]"
}
