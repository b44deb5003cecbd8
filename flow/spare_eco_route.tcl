source flow/settings.tcl
source flow/checks.tcl

# SCRATCH SESSION
# The changed nets are routed here alone, and only their wiring leaves the session, spliced into
# the netlist step's DEF by scripts/splice_routes.py. It starts from the DEF, not from a
# database.
set top_layer $::env(ECO_TOP_LAYER)          ;# the highest metal that may change, such as M4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/7_eco_edit.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_thread_count $threads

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

# HELD NETS
# Every other net becomes a special net, which the routers leave alone, with its shapes as
# special wires, which bound the new routes.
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
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $kept_shapes shapes"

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
