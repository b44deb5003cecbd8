source flow/settings.tcl
source flow/checks.tcl

# SCRATCH SESSION
# The changed nets are routed here alone, and only their wiring leaves the session, spliced into
# the netlist step's DEF by scripts/splice_routes.py. It starts from the DEF, not from a
# database.
set top_layer $::env(ECO_TOP_LAYER)          ;# the highest metal that may change, such as M4
set window_um $::env(ECO_WINDOW_UM)          ;# the window around the changed nets' pins

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/7_eco_edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $threads
set margin [dbu $window_um]

set changed {}
set channel [open $pnr_dir/7_eco_nets.txt]
foreach line [split [read $channel] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      flow_fail "no changed net $line in the DEF"
    }
    dict set changed $line $net
  }
}
close $channel

# The window: every pin of the changed nets, and the margin around them
set x_min {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
}
set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
puts [format "eco route: window (%.1f %.1f) to (%.1f %.1f) um" {*}[lmap value $window {microns $value}]]

proc in_window {box} {
  lassign $::window x_min y_min x_max y_max
  return [expr {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max}]
}

# HELD NETS
# Every other net becomes a special net, which the routers leave alone. A net whose wires reach
# into the window keeps all its shapes as special wires, which bound the new routes, and the
# rest lose theirs.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set kept_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[in_window [$wire getBBox]]} {
      set swire [odb::dbSWire_create $net ROUTED]
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr kept_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, $kept_shapes shapes kept of those that reach into the window"

# ROUTING
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose -congestion_report_file $pnr_dir/7_eco_route_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $pnr_dir/7_eco_route_drc.rpt -verbose 1
set markers [count_markers $pnr_dir/7_eco_route_drc.rpt]
write_def $pnr_dir/7_eco_route.def
if {$markers > 0} {
  flow_fail "$markers design rule markers on the changed nets"
}
