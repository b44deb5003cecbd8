source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

# The layout is a DEF (DEF=..., read with the LEFs) or a database (DB=..., an .odb, or a
# DEF by its extension). STAGE is place or route; without it, a layout with signal wiring
# is taken as routed.
if {[info exists ::env(DB)]} {
  set layout_file $::env(DB)
} elseif {[info exists ::env(DEF)]} {
  set layout_file $::env(DEF)
} else {
  puts "FAIL: no layout given (DEF or DB)"
  exit 1
}
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : ""}]

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc pass {message} {
  puts "pass: $message"
}
proc figure {name value} {
  puts "FIGURE $name $value"
}

set is_def [expr {[file extension $layout_file] eq ".def"}]
set inputs [list $layout_file]
if {$is_def} {
  lappend inputs $tech_lef {*}$cell_lefs {*}$macro_lefs
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
if {$is_def} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout_file
} else {
  read_db $layout_file
}
puts "layout: $layout_file"

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::unit}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set wired_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} else {
  set stage [expr {$wired_nets > 0 ? "route" : "place"}]
}
puts "stage: $stage, $wired_nets nets with wiring"

# UTILIZATION
# Cells, taps and macros over the core, without fill and decap. After routing the target
# is the settings' window (52 to 54%, or the derivative's own). At placement it is the share
# before repair that the sizing implies: with target U, core C, macros M and scan cells A,
# U C = 1.13 A + M, so the share is (A + M) / C, and we allow half a point below it and one
# and a half above it for taps, lockup latches and the buffers of placement repair.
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
  lassign $routed_utilization low high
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
# A square of keepout_size centred on the die's middle, at keepout_center_y_share of its
# height: a placement blockage and routing blockages on the keep-out layers (M1 to M5).
# Nothing may lie in it below M6: no cell, no supply shape and, once routed, no signal wire
# or via with a shape on M1 to M5 or V1 to V5. No shape of any kind lies above the top
# routing layer (M7) anywhere. A shape counts when it overlaps the square; one that only
# touches its edge does not.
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
# The square of the settings, in database units, whether or not the blockage is there.
set half_size [expr {$keepout_size / 2}]
set square [list [expr {round(($centre_x - $half_size) * $unit)}] \
                 [expr {round(($centre_y - $half_size) * $unit)}] \
                 [expr {round(($centre_x + $half_size) * $unit)}] \
                 [expr {round(($centre_y + $half_size) * $unit)}]]
lassign $square kx0 ky0 kx1 ky1
proc in_square {x0 y0 x1 y1} {
  return [expr {$x0 < $::kx1 && $x1 > $::kx0 && $y0 < $::ky1 && $y1 > $::ky0}]
}

if {$keepout eq ""} {
  fail [format "no %.1f um placement blockage centred at (%.3f, %.3f)" $keepout_size $centre_x $centre_y]
} else {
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
}

# Layers kept out of the square (M1 to M5 and the cuts V1 to V5 above each), and the
# layers above the top routing layer (V7, M8, V8, M9, V9, Pad).
array set low_layer {}
foreach layer $keepout_route_layers {
  set low_layer($layer) 1
  set low_layer(V[string range $layer 1 end]) 1
}
array set high_layer {}
set above 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  if {$above && [$layer getType] in {ROUTING CUT}} {
    set high_layer($name) 1
  }
  if {$name eq $route_top_layer} {
    set above 1
  }
}
puts "kept out of the square: [lsort [array names low_layer]]; above $route_top_layer:\
  [lsort [array names high_layer]]"

# The shapes of a via, cached by via: {layer x0 y0 x1 y1} about its origin, with its
# outline and whether a shape lies above the top routing layer.
proc via_shapes {via} {
  if {![info exists ::via_cache($via)]} {
    set boxes {}
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    set high 0
    foreach box [$via getBoxes] {
      set name [[$box getTechLayer] getName]
      lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
      if {[info exists ::high_layer($name)]} {
        set high 1
      }
    }
    set ::via_cache($via) [list [$via getName] $high [list $x0 $y0 $x1 $y1] $boxes]
  }
  return $::via_cache($via)
}

# Counts by kind, with the first few shapes of each for the log.
array set shape_count {signal_keepout 0 supply_keepout 0 high_signal 0 high_special 0
  high_pins 0 high_obstructions 0 high_fill 0 high_cells 0}
array set shape_examples {}
proc note {kind text} {
  incr ::shape_count($kind)
  if {[llength [lindex [array get ::shape_examples $kind] 1]] < 5} {
    lappend ::shape_examples($kind) $text
  }
}
proc box_text {layer x0 y0 x1 y1} {
  return [format "%s (%.3f %.3f) (%.3f %.3f)" $layer [um $x0] [um $y0] [um $x1] [um $y1]]
}

# One shape on one layer of a net: low kind for the keep-out, high kind above the top layer.
proc check_rect {net layer x0 y0 x1 y1 low_kind high_kind} {
  if {[info exists ::high_layer($layer)]} {
    note $high_kind "$net [box_text $layer $x0 $y0 $x1 $y1]"
  }
  if {$low_kind ne "" && [info exists ::low_layer($layer)] && [in_square $x0 $y0 $x1 $y1]} {
    note $low_kind "$net [box_text $layer $x0 $y0 $x1 $y1]"
  }
}
# A via at (x, y) counts once, if any of its shapes does.
proc check_via {net via x y low_kind high_kind} {
  lassign [via_shapes $via] name high outline boxes
  if {$high} {
    note $high_kind "$net via $name at [format {(%.3f %.3f)} [um $x] [um $y]]"
  }
  if {$low_kind eq ""} {
    return
  }
  lassign $outline x0 y0 x1 y1
  if {![in_square [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
    return
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {[info exists ::low_layer($layer)]
        && [in_square [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]} {
      note $low_kind "$net via $name at [format {(%.3f %.3f)} [um $x] [um $y]]"
      return
    }
  }
}

# SIGNAL WIRING
# Each net's wire, decoded: a segment between two points of a path is as wide as its layer
# (or its rule) and reaches half that width past each point; vias sit at the path's point,
# rectangles are given about it.
set decoder [odb::dbWireDecoder]
set rects_unmeasured 0
set rects_near {}
array set layer_name {}
array set layer_width {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  $decoder begin $wire
  set layer ""
  set have_point 0
  set virtual 0
  set rule_width 0
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    switch -- $op {
      0 - 1 - 2 - 3 {
        # A path, a path from a junction, a short or a virtual wire.
        set layer [$decoder getLayer]
        if {![info exists layer_name($layer)]} {
          set layer_name($layer) [$layer getName]
          set layer_width($layer) [$layer getWidth]
        }
        set virtual [expr {$op == 3}]
        set rule_width 0
        set have_point 0
        if {$op == 1 || $op == 2} {
          lassign [$decoder getPoint] px py
          set have_point 1
        }
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$have_point && !$virtual && ($x != $px || $y != $py)} {
          set half [expr {max($layer_width($layer), $rule_width) / 2}]
          check_rect $net_name $layer_name($layer) [expr {min($x, $px) - $half}] \
            [expr {min($y, $py) - $half}] [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}] \
            signal_keepout high_signal
        }
        set px $x
        set py $y
        set have_point 1
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        check_via $net_name $via $px $py signal_keepout high_signal
        set layer [$decoder getLayer]
        if {![info exists layer_name($layer)]} {
          set layer_name($layer) [$layer getName]
          set layer_width($layer) [$layer getWidth]
        }
      }
      8 {
        if {[catch {$decoder getRect} deltas]} {
          # OpenROAD's Tcl cannot return a rectangle of the wiring. One whose point lies in
          # the square counts; one whose point lies within two pitches of it (the patches of
          # the router reach 1.75 pitches) is only told, as not measured.
          incr rects_unmeasured
          if {[info exists low_layer($layer_name($layer))]} {
            set reach [expr {2 * [$layer getPitch]}]
            if {[in_square $px $py [expr {$px + 1}] [expr {$py + 1}]]} {
              check_rect $net_name $layer_name($layer) $px $py [expr {$px + 1}] [expr {$py + 1}] \
                signal_keepout high_signal
            } elseif {[in_square [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] \
                         [expr {$py + $reach}]]} {
              lappend rects_near "$net_name $layer_name($layer) [format {(%.3f %.3f)} [um $px] [um $py]]"
            }
          } else {
            check_rect $net_name $layer_name($layer) $px $py $px $py "" high_signal
          }
          continue
        }
        lassign $deltas dx0 dy0 dx1 dy1
        check_rect $net_name $layer_name($layer) [expr {$px + $dx0}] [expr {$py + $dy0}] \
          [expr {$px + $dx1}] [expr {$py + $dy1}] signal_keepout high_signal
      }
      11 {
        if {[catch {set rule_width [[$decoder getRule] getWidth]}]} {
          set rule_width 0
        }
      }
    }
  }
}

# SUPPLY WIRING, PINS, OBSTRUCTIONS, FILL AND CELL VIEWS
# A box of a special wire or a pin: a via at its place, or a rectangle.
proc check_box {name box low_kind high_kind} {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    lassign [$box getViaXY] x y
    check_via $name $via $x $y $low_kind $high_kind
  } else {
    check_rect $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      $low_kind $high_kind
  }
}

foreach net [$block getNets] {
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      check_box $net_name $box supply_keepout high_special
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box "pin [$bterm getName]" $box "" high_pins
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  check_rect obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
    [$box yMax] "" high_obstructions
}
if {[catch {$block getFills} fills]} {
  set fills {}
}
foreach fill $fills {
  set box [$fill getRect]
  check_rect fill [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    "" high_fill
}
# The views of the placed cells and macros: each shape above the top layer counts once per
# instance.
array set instances_of {}
set inside 0
set inside_examples {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  incr instances_of([$inst getMaster])
  set box [$inst getBBox]
  if {[in_square [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr inside
    if {[llength $inside_examples] < 5} {
      lappend inside_examples [$inst getName]
    }
  }
}
foreach master [array names instances_of] {
  set high {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [info exists high_layer([$layer getName])]} {
          lappend high "[$mterm getName] [$layer getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [info exists high_layer([$layer getName])]} {
      lappend high "OBS [$layer getName]"
    }
  }
  foreach shape $high {
    note high_cells "[$master getName] $shape"
    incr shape_count(high_cells) [expr {$instances_of($master) - 1}]
  }
}

# A patch that this tool's Tcl cannot give as a rectangle is undecided near the keep-out.
if {$rects_unmeasured > 0} {
  puts "$rects_unmeasured rectangles of the wiring not measured, [llength $rects_near] of them\
    near the keep-out"
  if {[llength $rects_near] > 0} {
    fail "[llength $rects_near] wiring rectangles near the keep-out cannot be measured here, such as\
      [lrange $rects_near 0 2]; read the .odb with the place-and-route tool"
  }
}
set signal_inside $shape_count(signal_keepout)
set supply_inside $shape_count(supply_keepout)
set high_total 0
set high_parts {}
foreach {kind label} {high_signal "signal wiring" high_special "supply wiring" high_pins pins
                      high_obstructions obstructions high_fill fill high_cells "cell views"} {
  incr high_total $shape_count($kind)
  lappend high_parts "$shape_count($kind) $label"
}
set square_text [format "(%.3f %.3f) to (%.3f %.3f)" [um $kx0] [um $ky0] [um $kx1] [um $ky1]]
figure keepout_cells $inside
figure keepout_supply_shapes $supply_inside
figure keepout_signal_shapes $signal_inside
figure shapes_above_$route_top_layer $high_total
if {$stage eq "route" && $wired_nets == 0} {
  fail "no signal wiring in a routed layout"
}
if {$inside > 0 || $supply_inside > 0} {
  fail "keep-out $square_text holds $inside instances and $supply_inside supply shapes below M6:\
    [concat [lrange $inside_examples 0 4] [lindex [array get shape_examples supply_keepout] 1]]"
} else {
  pass "keep-out $square_text holds no cell and no supply shape below M6"
}
if {$signal_inside > 0} {
  fail "keep-out holds $signal_inside shapes of signal wires and vias on\
    [lindex $keepout_route_layers 0] to [lindex $keepout_route_layers end]:\
    [join $shape_examples(signal_keepout) {; }]"
} elseif {$stage eq "route"} {
  pass "keep-out holds no signal wire or via on [lindex $keepout_route_layers 0] to\
    [lindex $keepout_route_layers end] ($wired_nets nets with wiring)"
}
if {$high_total > 0} {
  set examples {}
  foreach kind [array names shape_examples high_*] {
    lappend examples {*}$shape_examples($kind)
  }
  fail "$high_total shapes above $route_top_layer ([join $high_parts {, }]):\
    [join [lrange $examples 0 4] {; }]"
} else {
  pass "no shape above $route_top_layer ([join $high_parts {, }])"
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
# Nine memories, the write queue R0 and the read queue MX. By default they stand in one row,
# the write queue west and the read queue east, under the link band. A derivative's settings
# list each memory's place, and the first tier then stands under the link band.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set write_macros {}
set read_macros {}
set bad {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  if {[string match u_write_queue* $name]} {
    lappend write_macros $inst
    set want R0
  } elseif {[string match u_read_queue* $name]} {
    lappend read_macros $inst
    set want MX
  } else {
    lappend bad "$name in no queue"
    continue
  }
  if {[$inst getOrient] ne $want} {
    lappend bad "$name [$inst getOrient]"
  }
}
set top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set band [expr {[um [$core yMax]] - [um $top]}]

if {[llength $macro_places] == 0} {
  set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
  set west_edge [tcl::mathfunc::min {*}[lmap inst $read_macros {[$inst getBBox] xMin}]]
  set east_edge [tcl::mathfunc::max {*}[lmap inst $write_macros {[$inst getBBox] xMax}]]
  set middle_dbu [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst $write_macros {
    if {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 > $middle_dbu} {
      lappend bad "[$inst getName] east of the middle"
    }
  }
  foreach inst $read_macros {
    if {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 < $middle_dbu} {
      lappend bad "[$inst getName] west of the middle"
    }
  }
  set arrangement "in one row, write queue R0 west, read queue MX east"
} else {
  set rows {}
  set west_edge 1
  set east_edge 0
  set listed 0
  foreach {queue index x y orient} $macro_places {
    set inst [lindex [expr {$queue eq "write" ? $write_macros : $read_macros}] $index]
    incr listed
    if {$inst eq ""} {
      lappend bad "no $queue-queue memory $index"
      continue
    }
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001 || [$inst getOrient] ne $orient} {
      lappend bad [format "%s at (%.3f, %.3f) %s, set (%.3f, %.3f) %s" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $x $y $orient]
    }
  }
  if {$listed != [llength $macros]} {
    lappend bad "$listed memory places set for [llength $macros] memories"
  }
  set tiers [llength [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]]
  set arrangement "at their places from the settings, in $tiers tiers"
}

if {[llength $macros] != 9} {
  fail "[llength $macros] macros, not 9"
} elseif {[llength $bad] > 0} {
  fail "macros out of place or orientation: [lrange $bad 0 9]"
} elseif {[llength $macro_places] == 0 && [llength $rows] != 1} {
  fail "macros in [llength $rows] rows"
} elseif {$west_edge <= $east_edge} {
  fail "no gap between the write and read queue macros"
} elseif {abs($band - $link_band) > 0.27} {
  fail [format "link band %.2f um above the macros, set %.2f" $band $link_band]
} else {
  pass [format "9 macros %s, link band %.2f um" $arrangement $band]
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
  # Spare scan flops have every input tied and join a chain only through a later fix.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && ![string match ${spare_prefix}* [$inst getName]]} {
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
