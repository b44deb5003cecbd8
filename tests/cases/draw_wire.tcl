# A copy of the routed database with one more wire on an existing signal net. With
# WHERE=keepout it is an M2 segment straight through the thermal keep-out, from 1 um west
# of it to 1 um east at its middle; with WHERE=above it is 2 um of M8 near the die's
# north-west corner, far from the keep-out.
source flow/settings.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

switch $::env(WHERE) {
  keepout {
    set layer M2
    set reach [expr {round(($keepout_size / 2 + 1.0) * $unit)}]
    set x0 [expr {[$die dx] / 2 - $reach}]
    set x1 [expr {[$die dx] / 2 + $reach}]
    set y [expr {round([$die dy] * $keepout_center_y_share)}]
  }
  above {
    set layer M8
    set x0 [expr {[$die xMin] + 10 * $unit}]
    set x1 [expr {$x0 + 2 * $unit}]
    set y [expr {[$die yMax] - 10 * $unit}]
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    break
  }
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder end
puts [format "drawn: %s %s (%.3f %.3f) to (%.3f %.3f)" [$net getName] $layer \
  [expr {double($x0) / $unit}] [expr {double($y) / $unit}] [expr {double($x1) / $unit}] [expr {double($y) / $unit}]]
write_db $::env(OUTPUT)
