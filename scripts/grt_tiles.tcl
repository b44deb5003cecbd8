source scripts/check_common.tcl

# The global router keeps each gcell's track capacity and usage by layer in the database,
# with tracks under supply straps, macros and routing blockages counted as used. Those are
# taken off both figures from the shapes themselves, and tiles of ten by ten gcells are
# ranked by signal usage over the tracks left.
set tile_gcells 10
set report_count [from_env COUNT 10]
set layers {M2 M3 M4 M5 M6 M7}

set block [read_database]
set tech [[$block getDataBase] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  check_fail "the database has no gcell grid"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set gcell_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set gcell_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set gcell_um [expr {double($gcell_x) / [$block getDbUnitsPerMicron]}]

proc column_of {x} {
  return [expr {min($::columns - 1, max(0, $x / $::gcell_x))}]
}
proc row_of {y} {
  return [expr {min($::rows - 1, max(0, $y / $::gcell_y))}]
}

# BLOCKED SHARE OF EACH GCELL
proc block_rect {name x_min y_min x_max y_max} {
  for {set column [column_of $x_min]} {$column <= [column_of [expr {$x_max - 1}]]} {incr column} {
    for {set row [row_of $y_min]} {$row <= [row_of [expr {$y_max - 1}]]} {incr row} {
      set x0 [expr {max($x_min, $column * $::gcell_x)}]
      set x1 [expr {min($x_max, ($column + 1) * $::gcell_x)}]
      set y0 [expr {max($y_min, $row * $::gcell_y)}]
      set y1 [expr {min($y_max, ($row + 1) * $::gcell_y)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set share [expr {double($x1 - $x0) * ($y1 - $y0) / ($::gcell_x * $::gcell_y)}]
        set key $name,$column,$row
        if {![info exists ::blocked($key)]} {
          set ::blocked($key) 0.0
        }
        set ::blocked($key) [expr {min(1.0, $::blocked($key) + $share)}]
      }
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
        block_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $layers} {
    block_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ni $layers} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    block_rect [[$obstruction getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# TILES
set total_capacity 0.0
set ranked {}
set worst_gcell {0.0 "" 0 0}
foreach name $layers {
  set layer [$tech findLayer $name]
  for {set tile_x 0} {$tile_x * $tile_gcells < $columns} {incr tile_x} {
    for {set tile_y 0} {$tile_y * $tile_gcells < $rows} {incr tile_y} {
      set capacity 0.0
      set usage 0.0
      set raw 0.0
      for {set x [expr {$tile_x * $tile_gcells}]} {$x < min($columns, ($tile_x + 1) * $tile_gcells)} {incr x} {
        for {set y [expr {$tile_y * $tile_gcells}]} {$y < min($rows, ($tile_y + 1) * $tile_gcells)} {incr y} {
          set gcell_capacity [$grid getCapacity $layer $x $y]
          set gcell_usage [$grid getUsage $layer $x $y]
          set total_capacity [expr {$total_capacity + $gcell_capacity}]
          set raw [expr {$raw + $gcell_capacity}]
          if {[info exists blocked($name,$x,$y)]} {
            set taken [expr {$gcell_capacity * $blocked($name,$x,$y)}]
            set gcell_capacity [expr {$gcell_capacity - $taken}]
            set gcell_usage [expr {max(0.0, $gcell_usage - $taken)}]
          }
          if {$gcell_capacity < 1.0} {
            continue
          }
          set capacity [expr {$capacity + $gcell_capacity}]
          set usage [expr {$usage + $gcell_usage}]
          if {$gcell_usage / $gcell_capacity > [lindex $worst_gcell 0]} {
            set worst_gcell [list [expr {$gcell_usage / $gcell_capacity}] $name $x $y]
          }
        }
      }
      # Tiles mostly under a macro or the keep-out say little.
      if {$capacity >= 0.5 * $raw} {
        lappend ranked [list [expr {100.0 * $usage / $capacity}] $name $tile_x $tile_y $usage $capacity]
      }
    }
  }
}
if {$total_capacity == 0} {
  check_fail "the database holds no global-route capacity"
}

set tile_um [expr {$tile_gcells * $gcell_um}]
puts [format "tiles of %d x %d gcells (%.2f um square)" $tile_gcells $tile_gcells $tile_um]
puts [format "%-6s %-18s %9s %9s %7s" layer "tile (um)" usage capacity share]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$report_count - 1}]] {
  lassign $entry share name tile_x tile_y usage capacity
  puts [format "%-6s %-18s %9.0f %9.0f %6.1f%%" $name \
    [format "(%.1f, %.1f)" [expr {$tile_x * $tile_um}] [expr {$tile_y * $tile_um}]] $usage $capacity $share]
}
lassign $worst_gcell share name x y
puts [format "fullest gcell: %s at (%.2f, %.2f) um, %.0f%% of its tracks" $name \
  [expr {$x * $gcell_um}] [expr {$y * $gcell_um}] [expr {100.0 * $share}]]
