# SPARE CELLS
# Each group is dropped at its grid point and left to the legalizer, which puts it on free
# sites nearby, away from the memories and the keep-out. Placement then fixes it.
set block [ord::get_db_block]
set core [$block getCoreArea]

set memory_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
set memory_bottom [tcl::mathfunc::min {*}[lmap box $memory_boxes {$box yMin}]]
set memory_top [tcl::mathfunc::max {*}[lmap box $memory_boxes {$box yMax}]]

# Grid points south of the memory row, then the link band, unless the settings list them
set points {}
set south_height [expr {$memory_bottom - [$core yMin]}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend points [list [expr {[$core xMin] + round([$core dx] * ($column + 0.5) / $spare_columns)}] \
                         [expr {[$core yMin] + round($south_height * ($row + 0.5) / $spare_rows)}]]
  }
}
set band_y [expr {round(($memory_top + [$core yMax]) / 2.0)}]
foreach share {0.25 0.75} {
  lappend points [list [expr {[$core xMin] + round([$core dx] * $share)}] $band_y]
}
if {[llength $spare_points] > 0} {
  set points [lmap {x y} $spare_points {list [dbu $x] [dbu $y]}]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "no spare cell master $name"
  }
  return $master
}

proc connect_pins {inst net input} {
  foreach iterm [$inst getITerms] {
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
}

set group 0
set count 0
foreach point $points {
  lassign $point x y
  set prefix ${spare_prefix}${group}_
  set tie [odb::dbInst_create $block [spare_master $spare_tie_cell] ${prefix}tie]
  set low [odb::dbNet_create $block ${prefix}low]
  connect_pins $tie $low 0
  set cells [list $tie]
  dict for {name number} $spare_cells {
    regsub {_ASAP7_75t_.*$} $name {} short
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [spare_master $name] ${prefix}[string tolower $short]_$index]
      connect_pins $inst $low 1
      lappend cells $inst
      incr count
    }
  }
  # The tree builder stops at a flop that it may not touch, so only the gates are held.
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
global_connect
puts "spare cells: $count in $group groups, each with a tie cell"

proc fix_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
