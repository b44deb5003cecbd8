# REGISTER GATES AT THEIR BANKS
# Each clock gate of registers moves to the centre of its sinks, so that the tree builder makes
# a short subtree below it and a closed gate stops its leaf buffers too. The queue ports' gates
# are placed at their memories later.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [dict exists $memory_groups [$net getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  $inst setLocation $x $y
  puts [format "gate %s: %d sinks, moved %.1f um" [$inst getName] $sinks \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]]
  incr moved
}
puts "register gates moved to their banks: $moved"
detailed_placement
